# Before global route

# Read the constraints again with the tree built, because the copy that the flow writes after the
# tree leaves out the disabled gating checks
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] route_capacity.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]

# Take out clock buffers that drive nothing, until none is left. The macro clock advance moves pins
# off delay chains, tree nets and split nets and can leave their buffers without a load, which the
# router stops on (DRT-0222). The tree's dummy loads have no output net and stay, because they
# balance their nets.
set removed 0
while {1} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
utl::info FLW 979 "Removed $removed clock buffers without a load."

# Add the macro pin diodes and legalize them with every other cell locked
source [file join [file dirname [info script]] macro_diodes.tcl]
add_macro_diodes
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![macro_diode_is_own $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_macro_diodes
