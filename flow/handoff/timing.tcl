# Constraints and timing model of one mode and corner

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Source the mode's constraints with the tree built, from the folder that holds constraints/
set ::clock_tree_built 1
set here [pwd]
cd $::env(HANDOFF_CONSTRAINTS)
source constraints/$::env(HANDOFF_MODE).sdc
cd $here

# Read the parasitics again, because the arrivals the constraints asked for were computed before
# set_load, and the timer keeps each net's reduced model from then
read_spef $::env(HANDOFF_SPEF)

# Time recovery and removal as sign-off does
set sta_recovery_removal_checks_enabled 1

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)

# Write the timing model, one corner to an OpenROAD process, so that no arc mixes corners
if {[info exists ::env(HANDOFF_LIB)]} {
  write_timing_model -library_name $::env(HANDOFF_LIB_NAME) -cell_name [[ord::get_db_block] getName] \
    $::env(HANDOFF_LIB)
}
puts "HANDOFF STEP DONE"
