# Clock network breakdown

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty input $path"
  }
  return $path
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc step_time {label} {
  puts [format "clock_breakdown: %s (%d s)" $label [expr {[clock seconds] - $::started}]]
}

set ::started [clock seconds]
set signoff [setting BREAKDOWN_SIGNOFF]
set database [need_file [setting BREAKDOWN_DB $signoff/layout/final.odb]]
set checkout [setting BREAKDOWN_CHECKOUT]
set output [setting BREAKDOWN_OUT]
set step [setting BREAKDOWN_STEP]
file mkdir $output

# Return a list variable that one of sign-off's OpenROAD scripts sets, for example ::so::libs
proc script_list {script name} {
  set text [read [set channel [open [need_file $script]]]]
  close $channel
  if {![regexp -line "^set ::so::$name \\\[list (.*)\\\]\$" $text -> body]} {
    error "no ::so::$name in $script"
  }
  return [lmap word $body { set word }]
}

proc read_parasitics {spef} {
  need_file $spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated} $text]} {
    error "cannot read report_parasitic_annotation after $spef"
  }

  # Accept only drivers that drive nothing: the dummy loads' outputs and unused input ports
  set block [ord::get_db_block]
  set missing {}
  foreach line [lrange [split [string trim $text] \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
      set net [[$inst findITerm $pin_name] getNet]
    } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
      set net [$bterm getNet]
    } else {
      error "cannot find the unannotated driver $name"
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] driven nets without parasitics after $spef, first [lrange $missing 0 4]"
  }
}

# Load a mode's constraints as sign-off's timing does: its variables, the SDC files read from the
# checkout root, every real clock propagated, on-chip variation
proc constrain {variables sdc_files} {
  set ::clock_tree_built 1
  foreach {name value} $variables {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd $::checkout
  foreach file $sdc_files {
    uplevel #0 [list source $file]
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Drop pin latencies from the SDC, as sign-off does. They are requests to the tree builder and
# would make the clock ideal from that pin on.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    real_clock_latency_cmd $clock $pin {*}$args
  }
}

# Keep port loads off the supply ports, which crash the timer
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      real_%s $port {*}$args
    }
  } $command]
}

# Map the SDC files of a sign-off script onto the checkout
proc checkout_sdc {script} {
  set root [lindex [script_list $script sdc] 0]
  regexp {^(.*)/constraints/} $root -> root
  lmap file [script_list $script sdc] {
    need_file [string map [list $root $::checkout] $file]
  }
}

proc report_groups {path} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set channel [open $path w]
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group a b c d]} {
      puts $channel [join [list $group $a $b $c $d] \t]
    }
  }
  close $channel
  puts $text
}

if {$step eq "power"} {
  set power_dir $signoff/power
  set libraries [script_list $power_dir/power.tcl libs]
  foreach library $libraries {
    read_liberty [need_file $library]
  }
  read_db $database
  read_parasitics [need_file $signoff/parasitics/typ_1p20V_25C.spef]
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source [need_file $power_dir/ports.sdc]
  namespace eval ::so {}
  source [need_file $signoff/activity/activity.tcl]
  step_time "read the power setup"

  # Check that every connected pin carries the workload's activity
  set pins 0
  set missing {}
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend missing [plain $pin]
      }
    }
  }
  puts "clock_breakdown: [llength $missing] of $pins pins without workload activity"
  if {[llength $missing]} {
    error "activity annotation incomplete, first [lrange $missing 0 4]"
  }

  # Write the power of every instance
  set table [open $output/power_instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
  step_time "wrote instance power"

  # Write the netlist with pin activity
  set block [ord::get_db_block]
  set table [open $output/netlist.tsv w]
  puts $table "instance\tmaster\tpin\tdirection\tnet\tdensity\tduty\tx\ty"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set mterm [[$iterm getMTerm] getName]
      set pin [sta::find_pin "$name/$mterm"]
      set activity {"" ""}
      if {$pin ne "NULL" && $pin ne ""} {
        set activity [lrange [get_property $pin activity] 0 1]
      }
      puts $table [join [list $name $master $mterm [$iterm getIoType] [$net getName] {*}$activity $x $y] \t]
    }
  }
  close $table

  # Write the cell kinds
  set table [open $output/cells.tsv w]
  puts $table "cell\tbuffer\tinverter\tblock"
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set buffer 0
    set inverter 0
    if {[llength $cell]} {
      set buffer [$cell is_buffer]
      set inverter [$cell is_inverter]
    }
    puts $table [join [list $master $buffer $inverter [[[ord::get_db] findMaster $master] isBlock]] \t]
  }
  close $table

  # Write every driven net's wire and pin capacitance at the typical corner
  set scene [sta::cmd_scene]
  set table [open $output/nets.tsv w]
  puts $table "net\twire_f\tpin_f\ttotal_f"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set timing_net [sta::find_net [$net getName]]
    if {$timing_net eq "NULL" || $timing_net eq ""} continue
    puts $table [join [list [$net getName] [$timing_net wire_capacitance $scene max] \
      [$timing_net pin_capacitance $scene max] [$timing_net capacitance $scene max]] \t]
  }
  close $table
  step_time "wrote netlist and nets"

  # Measure each register's clock pin alone: hold every other pin still at its duty, take the
  # internal power again, then put the workload's activity back
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins $pin 1
  }
  set registers {}
  set held {}
  foreach inst [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    lappend registers $inst
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [dict exists $clock_pins $pin]} continue
      lappend held $pin [lrange [get_property $pin activity] 0 1]
    }
  }

  # Set only after every read: a read after a change propagates the activity again
  foreach {pin activity} $held {
    sta::set_power_pin_activity $pin 0 [lindex $activity 1]
  }
  step_time "held [expr {[llength $held] / 2}] register pins still"
  set table [open $output/register_clock_pins.tsv w]
  puts $table "instance\tcell\tclock_only_internal_w"
  foreach inst $registers {
    puts $table [join [list [plain $inst] [get_property $inst ref_name] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]] \t]
  }
  close $table
  foreach {pin activity} $held {
    sta::set_power_pin_activity $pin {*}$activity
  }
  step_time "measured [llength $registers] register clock pins"

} elseif {$step eq "group"} {
  # Find the clock group as sign-off's clock script does: its libraries, which time the macros'
  # outputs from a clock edge, and the functional clocks at typical
  set script $signoff/power/clocks.tcl
  foreach library [script_list $script libs] {
    read_liberty [need_file $library]
  }
  read_db $database
  set spef [need_file $signoff/parasitics/typ_1p20V_25C.spef]
  read_parasitics $spef
  constrain [script_list $script vars] [checkout_sdc $script]
  read_parasitics $spef
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  set table [open $output/groups.tsv w]
  foreach inst [all_registers -cells] {
    puts $table "sequential\t[plain $inst]"
  }
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      puts $table "clock\t[plain [$pin instance]]\t[plain $pin]"
    }
  }
  close $table
  step_time "found the clock group"

  # Report the power groups with the workload activity for reference. The clocks replace the
  # workload's activity on the clock pins here, so only the group membership is used.
  namespace eval ::so {}
  source [need_file $signoff/activity/activity.tcl]
  report_groups $output/report_power.tsv
  set changed 0
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[lindex [get_property $pin activity] 2] eq "clock"} {
      incr changed
    }
  }
  puts "clock_breakdown: $changed output pins take their clock's activity in place of the workload's"
  step_time "reported the power groups"
} elseif {$step eq "delay"} {
  set mode [setting BREAKDOWN_MODE]
  set corner [setting BREAKDOWN_CORNER]
  set script $signoff/timing/$mode/$corner/sta.tcl
  foreach library [script_list $script libs] {
    read_liberty [need_file $library]
  }
  read_db $database
  set spef [need_file $signoff/parasitics/$corner.spef]
  read_parasitics $spef
  constrain [script_list $script vars] [checkout_sdc $script]
  read_parasitics $spef

  # Take the arrivals without the constraints' on-chip variation derates, as sign-off's
  # clock_arrival figures are
  unset_timing_derate
  sta::worst_slack_cmd max
  step_time "read $mode at $corner"

  # Sinks: register clock pins and the macros' clock pins
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [plain $pin] $pin
  }
  foreach pin [get_pins -quiet {*u_macro/A_CLK *u_macro/B_CLK *u_macro/A_BIST_CLK *u_macro/B_BIST_CLK}] {
    dict set sinks [plain $pin] $pin
  }
  if {![dict size $sinks]} {
    error "no clock sinks"
  }

  # Write each sink's late rising clock path, as cell output pins with their arrivals
  set arrivals [dict create]
  set table [open $output/paths_${mode}_$corner.tsv w]
  puts $table "sink\tclock\tarrival_ns\tsource\tsource_ns\tstages"
  set unclocked 0
  dict for {name pin} $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq "" || [$path arrival] > 1e-3} {
      puts $table [join [list $name - - - - -] \t]
      incr unclocked
      continue
    }
    if {![regexp {[\^v](?:max|min) (\S+) } [$path tag] -> clock]} {
      error "cannot read the clock of [$path tag]"
    }
    # Walk back from the sink, so that an inverter turns the edge for the pins ahead of it
    set edge rise
    set stages {}
    set source ""
    foreach stage_pin [$path pins] {
      set source $stage_pin
      if {[$stage_pin is_top_level_port] || ![$stage_pin is_driver]} continue
      set key "[plain $stage_pin] $edge"
      if {![dict exists $arrivals $key]} {
        set stage_path [sta::vertex_worst_arrival_path_rf [lindex [$stage_pin vertices] 0] $edge max]
        dict set arrivals $key [ns [$stage_path arrival]]
      }
      set stages [linsert $stages 0 "[plain [$stage_pin instance]]=[dict get $arrivals $key]"]
      set cell [[$stage_pin instance] liberty_cell]
      if {$cell ne "NULL" && [$cell is_inverter]} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
    }
    set source_path [sta::vertex_worst_arrival_path_rf [lindex [$source vertices] 0] $edge max]

    # Count from the clock's own edge, so that a shift phase or a falling edge starts at zero
    set edge_time [[sta::find_clock $clock] time $edge]
    set stages [lmap stage $stages {
      regexp {^(.*)=(.*)$} $stage -> inst time
      format %s=%.6f $inst [expr {$time - $edge_time * 1e9}]
    }]
    puts $table [join [list $name $clock [ns [expr {[$path arrival] - $edge_time}]] [plain $source] \
      [ns [expr {[$source_path arrival] - $edge_time}]] [join $stages " "]] \t]
  }
  close $table
  puts "clock_breakdown: [dict size $sinks] sinks, $unclocked without a clock in $mode"
  step_time "wrote the clock paths of $mode at $corner"
} else {
  error "BREAKDOWN_STEP must be power, group or delay, not $step"
}
