# Before global route

# Read the constraints again with the tree built, because the copy that the flow writes after the
# tree leaves out the disabled gating checks
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] route_capacity.tcl]
