# ----------------------------------------------------------------------
# scan_swap.tcl : flops replaced by their scan twins
# ----------------------------------------------------------------------

# The database refuses a master with more pins in place, so each flop is
# built anew under its own name with its nets. SE and SI stay open until
# the stitch after the first global placement.
set block   [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        [$scan_flop findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan_swap: $swapped flops swapped"
