# One spare gate input left open
# expect-fail: input

read_db $::env(FIXTURE_IN_ODB)
set block [ord::get_db_block]

# Open the first input of the first spare gate by name
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_m\d+_} [$inst getName]]} continue
  if {[regexp {^sg13g2_(tie|antenna|buf|.*df)} [[$inst getMaster] getName]]} continue
  lappend gates [list [$inst getName] $inst]
}
if {![llength $gates]} {
  error "no spare gate"
}
set inst [lindex [lsort -index 0 $gates] 0 1]
set pins {}
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend pins [list [[$iterm getMTerm] getName] $iterm]
  }
}
if {![llength $pins]} {
  error "[$inst getName] has no connected input"
}
lassign [lindex [lsort -index 0 $pins] 0] pin iterm
set net [$iterm getNet]
puts "Opening [$inst getName]/$pin, on [$net getName]"

# Lift dont_touch for the edit and set it again
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
write_db $::env(FIXTURE_OUT_ODB)
