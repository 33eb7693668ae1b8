# SRAM output registers' distance from their pins

foreach name {CHECK_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "SRAM REGISTERS FAIL: $name is not set or names no file"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit 100.0

# Follow each SRAM output through buffers to the register's D pin
set distances {}
set unmatched 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set register ""
    set buffers 0
    for {set depth 0} {$depth < 20 && $register eq ""} {incr depth} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      set master [[[$load getInst] getMaster] getName]
      if {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] eq "D"} {
        set register [$load getInst]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        incr buffers
        foreach iterm [[$load getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      } else {
        break
      }
    }
    if {$register eq ""} {
      incr unmatched
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$register getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $dbu}]
    lappend distances [list $distance $buffers [$register getName] "[$macro getName]/[[$pin getMTerm] getName]"]
  }
}
if {[llength $distances] == 0} {
  puts "SRAM REGISTERS FAIL: no SRAM output reaches a register"
  exit 1
}

# Report the distances
set far [lmap entry $distances {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]
set buffered [lmap entry $distances {expr {[lindex $entry 1] > 0 ? $entry : [continue]}}]
set sorted [lsort -real -decreasing -index 0 $distances]
puts [format "SRAM outputs: %d reach a register, %d reach none through buffers alone" [llength $distances] $unmatched]
puts [format "Through buffers: %d; median distance %.1f um" [llength $buffered] [lindex $sorted [expr {[llength $sorted] / 2}] 0]]
foreach entry [lrange $sorted 0 4] {
  puts [format "  %7.1f um, %d buffers: %s from %s" {*}$entry]
}
puts [format "SRAM REGISTERS: %d of %d registers stand more than %.0f um from their pin, the farthest %.1f um" \
  [llength $far] [llength $distances] $limit [lindex $sorted 0 0]]
