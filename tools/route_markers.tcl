# ----------------------------------------------------------------------
# route_markers.tcl : mending of the last detailed route markers
# ----------------------------------------------------------------------

# laypnr's finish_route mends the few markers that detailed routing leaves
# in the crowded pair channels, and returns the count still open
proc mend_route_markers {} {
    return [finish_route]
}
