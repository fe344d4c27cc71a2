# ----------------------------------------------------------------------
# synth.tcl : synthesis of qzpe at the slow corner
# ----------------------------------------------------------------------

# ======================================================================
# Inputs
# ======================================================================
set top       $env(DESIGN_TOP)
set file_list $env(RTL_FILE_LIST)
set sdc_file  $env(SYNTH_SDC)
set netlist   $env(SYNTH_NETLIST)
set stages    $env(SYNTH_STAGES)
set hints     $env(SYNTH_HINTS)
set threads   $env(SYNTH_THREADS)

set sources {}
set list_handle [open $file_list r]
foreach line [split [read $list_handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    lappend sources $line
}
close $list_handle

# ======================================================================
# Libraries
# ======================================================================
# Standard cells first, since the first file sets the time unit
foreach lib [concat $env(LIB_FILES_SLOW) $env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

# Cells without a scan twin or with poor pin access
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $threads

# ======================================================================
# Registers
# ======================================================================
# Registers pair by name with the source, for the sign-off register check
# and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ======================================================================
# Read and constrain
# ======================================================================
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc_file

# Gates that are held open still stand in the netlist
set_dont_touch [get_cells -hierarchical *u_icg]

# ======================================================================
# Build
# ======================================================================
file mkdir $stages
synthesize -stages $stages -effort $env(SYNTH_EFFORT)
report_results
report_cell_usage

write_netlist -flat $netlist
write_hints $hints
