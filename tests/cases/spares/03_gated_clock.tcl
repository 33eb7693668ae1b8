# Spare flop clocked from a clock gate
# expect-fail: clock

read_db $::env(FIXTURE_IN_ODB)
set block [ord::get_db_block]

# Return the scan group whose OR gate drives a net through buffers, inverters and delay cells, or -1
proc group_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set inst [$driver getInst]
    if {[regexp {^u_scan_clock\.gen_group\\?\[(\d+)\\?\]\.u_merge\.} [$inst getName] -> group]} {
      return $group
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return -1
    }
    set net [[$inst findITerm A] getNet]
  }
  return -1
}

# Take the first spare flop by name and its group
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_m\d+_} [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
if {![llength $flops]} {
  error "no spare flop"
}
set flop [lindex [lsort -index 0 $flops] 0 1]
set clock_pin [$flop findITerm CLK]
set group [group_of [$clock_pin getNet]]
if {$group < 0} {
  error "[$flop getName] is on no group's clock"
}

# Find a functional clock gate of that group, or else the group's core gate
set gated ""
set gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  if {[string match u_scan_clock.* [$inst getName]]} continue
  if {[group_of [[$inst findITerm CLK] getNet]] == $group && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates [list [$inst getName] $inst]
  }
}
if {[llength $gates]} {
  set gated [[[lindex [lsort -index 0 $gates] 0 1] findITerm GCLK] getNet]
} else {
  foreach inst [$block getInsts] {
    if {[regexp {^u_scan_clock\.gen_group\\?\[(\d+)\\?\]\.u_core_gate\.} [$inst getName] -> number] && $number == $group} {
      set gated [[$inst findITerm GCLK] getNet]
    }
  }
}
if {$gated eq "" || $gated eq "NULL"} {
  error "no gated clock net of group $group"
}
puts "Moving [$flop getName] of group $group from [[$clock_pin getNet] getName] to [$gated getName]"
$clock_pin disconnect
$clock_pin connect $gated
write_db $::env(FIXTURE_OUT_ODB)
