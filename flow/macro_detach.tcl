# Macro clock pins off the tree

# Take the macros' clock pins off core_clk while the tree is built. The tree builder pads the
# registers' branches up to the macros' insertion delay, which made the registers' mean about 0.4 ns
# later (trials t6 and m1), and the macros get a tree of their own after it (flow/macro_clock.tcl).
set ::macro_clock_iterms {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "core_clk" && [string match *CLK [[$iterm getMTerm] getName]]} {
      lappend ::macro_clock_iterms $iterm
    }
  }
}
foreach iterm $::macro_clock_iterms {
  $iterm disconnect
}
utl::info FLW 907 "Macro clock pins taken off core_clk for the tree: [llength $::macro_clock_iterms]."
