# Constraint check for one mode

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)

puts "Reading constraints/$::env(CHECK_MODE).sdc"
read_sdc constraints/$::env(CHECK_MODE).sdc

# Run the timer's own setup check. Asynchronous inputs have a set_max_delay in place of an input
# delay, so that part is left out.
puts "Checking $::env(CHECK_MODE) mode"
set no_input_delay 0
set no_output_delay 1
set multiple_clock 1
set no_clock 1
set unconstrained_endpoints 1
set loops 1
set generated_clocks 1
set errors [sta::check_timing_cmd $no_input_delay $no_output_delay $multiple_clock $no_clock \
  $unconstrained_endpoints $loops $generated_clocks]

# Set aside the scan pins that no net reaches yet, because they stay open until the chains are stitched
set open_scan_pins 0
foreach error $errors {
  set found {}
  foreach name [lrange $error 1 end] {
    if {[regexp {/(SC[DE])$} $name -> pin]} {
      set instance [sta::sta_to_db_inst [[sta::find_pin $name] instance]]
      if {[[$instance findITerm $pin] getNet] eq "NULL"} {
        incr open_scan_pins
        continue
      }
    }
    lappend found $name
  }
  # Print the rest. The Makefile fails the check on any warning or error printed here.
  if {[llength $found] || [llength $error] == 1} {
    puts [lindex $error 0]
    foreach name [lrange $found 0 19] {
      puts "  $name"
    }
  }
}
puts "Open scan pins set aside: $open_scan_pins"
puts "Checked $::env(CHECK_MODE) mode"
