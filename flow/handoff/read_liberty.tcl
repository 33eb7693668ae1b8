# Timing model read-back

read_liberty $::env(HANDOFF_LIB)
set cells [get_lib_cells */$::env(HANDOFF_CELL)]
if {[llength $cells] != 1} {
  error "$::env(HANDOFF_LIB) holds [llength $cells] cells named $::env(HANDOFF_CELL)"
}
set ports [get_lib_pins */$::env(HANDOFF_CELL)/*]
puts "Read $::env(HANDOFF_CELL) with [llength $ports] pins"
puts "HANDOFF STEP DONE"
