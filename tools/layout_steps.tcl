# ----------------------------------------------------------------------
# layout_steps.tcl : layout steps that only laypnr offers
# ----------------------------------------------------------------------

# The stage scripts keep to OpenROAD's commands and call these procedures
# where laypnr has a command or an option of its own.

# set_net_routing: the routers and repairs keep the nets to the layers
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# repair_design -case_ports: the nets of ports under set_case_analysis are
# repaired too, which else keep all their loads
proc repair_design_all_ports {args} {
    repair_design -case_ports {*}$args
}

# clock_tree_synthesis -clone_clock_gates: the tree builder may copy clock
# gates, where the equivalence check can prove the copies
proc build_clock_trees {args} {
    clock_tree_synthesis {*}$args -clone_clock_gates
}

# set_effort: the effort of the session's setup repair, which the database
# does not keep, so each repairing stage sets it
proc set_repair_effort {level} {
    set_effort $level
}
