# Shift mode timing session at one corner
#
# Reads a database, the corner's Liberty files and the shift mode constraints, as sign-off times
# the shift mode, one corner to a process. With several corners in one session, a divided clock
# gets the slow corner's latency up to its divider at the fast corner too. Parasitics: every net is
# estimated on placement, then the corner's extracted SPEF is read, then the nets named in the file
# SHIFT_NETS_FILE, a name a line (new or changed since the extraction), are estimated again.

set corner $::env(SHIFT_CORNER)
read_db $::env(SHIFT_DB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
cd $::env(SHIFT_PROJECT)
# Read the constraints with ideal clocks, so that their port delays do not measure the clocks' mean
# arrivals (about twenty passes over every register), then propagate every clock as the constraints
# do once the tree is built. No port delay moves a clock arrival.
set ::clock_tree_built 0
source constraints/shift.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
estimate_parasitics -placement
read_spef $::env(SHIFT_SPEF)
set file [open $::env(SHIFT_NETS_FILE)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    utl::error FLW 914 "No timing net $name to estimate."
  }
  est::estimate_parasitic_net $net
}
