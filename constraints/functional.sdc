# Functional clocks and ports

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 7.0 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# scan_clk reaches only the shift clock divider, which scan_en holds in reset outside shift. It is
# declared at the core_clk period so that the divider flops are clocked in every mode.
create_clock -name scan_clk -period 7.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/environment.sdc

set core_clock [at_mean_arrival core_clk]
set reg_clock [at_mean_arrival reg_clk]

# Channel input, west
set channel_in [get_ports {ch_data[*] ch_valid ch_last}]
set_input_delay {*}$core_clock -max 4.55 $channel_in
set_input_delay {*}$core_clock -min 0.0 $channel_in
set_output_delay {*}$core_clock -max 4.55 [get_ports ch_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ch_ready]

# Payload output, east
set_input_delay {*}$core_clock -max 3.15 [get_ports pl_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports pl_ready]
set payload_out [get_ports {pl_data[*] pl_valid pl_last}]
set_output_delay {*}$core_clock -max 3.15 $payload_out
set_output_delay {*}$core_clock -min 0.0 $payload_out

# Status, memory test result and scan data, north: budgeted as the payload port
set north_in [get_ports {st_ready scan_in[*]}]
set_input_delay {*}$core_clock -max 3.15 $north_in
set_input_delay {*}$core_clock -min 0.0 $north_in
set north_out [get_ports {st_word[*] st_valid mbist_done mbist_fail scan_out[*]}]
set_output_delay {*}$core_clock -max 3.15 $north_out
set_output_delay {*}$core_clock -min 0.0 $north_out

# Register port, north: 40% of reg_clk each way
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -max 8.0 $register_in
set_input_delay {*}$reg_clock -min 0.0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 8.0 $register_out
set_output_delay {*}$reg_clock -min 0.0 $register_out

# Register port crossings
# reg_clk and core_clk are asynchronous. Every path between them is either a toggle or reset level into
# a synchronizer or a request or read word that is held until the other side has synchronized its
# toggle, so one core_clk period bounds each of them.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Neither a synchronizer's first stage, which samples at any phase, nor a held word, which the other
# side samples only after synchronizing its toggle, has a hold check that means anything. The two
# clock trees differ by several ns of insertion, so the check would ask for that much delay.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Reset inputs
# Each reset asserts at any time and is released through its own reset synchronizer, so it is
# bounded like a crossing and has no removal check at the synchronizer.
set reset_in [get_ports {core_rst_n reg_rst_n}]
set_max_delay 7.0 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
