# Parasitic extraction

read_db $::env(HANDOFF_ODB)

# Read the cut resistances from the kit's technology LEF. The flow's set_layer_rc left its own
# values, a tenth of the kit's, in the database. Each layer ends at its END line, because the VIA
# definitions further down carry resistances of their own.
set cuts {}
set layer ""
set file [open $::env(HANDOFF_TECH_LEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> word]} {
    set type $word
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $file

# Set them on every cut layer of the database
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set name [$layer getName]
  if {![dict exists $cuts $name]} {
    error "the kit's technology LEF gives no resistance for cut layer $name"
  }
  puts "Cut layer $name: [$layer getResistance] ohm in the database, [dict get $cuts $name] ohm from the kit"
  $layer setResistance [dict get $cuts $name]
}

# Extract and write
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "HANDOFF STEP DONE"
