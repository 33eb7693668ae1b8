# Scan flops

# Keep the shift clock divider and the first stage of each synchronizer out of scan. The divider makes
# the shift clocks, and a scanned first stage would feed a second flop besides its own next stage.
set divider [get_cells {u_scan_clock.shift_clk*}]
set first_stages [get_cells {*.meta*}]
if {[llength $divider] == 0 || [llength $first_stages] == 0} {
  utl::error FLW 931 "Found [llength $divider] divider flops and [llength $first_stages] synchronizer stages."
}
set_dont_touch $divider
set_dont_touch $first_stages

# Swap every other flip-flop for its scan twin before the power grid exists, because scan_replace
# crashes on this kit after it. The scan pins stay open until the chains are stitched.
scan_replace

unset_dont_touch $divider
unset_dont_touch $first_stages

set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
  }
}
utl::info FLW 932 "Scan flip-flops: $flops; kept out of scan: [llength $divider] divider and [llength $first_stages] synchronizer flops."
