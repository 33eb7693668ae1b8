# Chimaera-ECC sign-off configuration

include = "signoff/chimaera_ecc.limits.toml"
design = "design.json"
patience = 4

# the final layout is the timing ECO's variant; another with -D flow_variant=NAME
[vars]
flow_variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/chimaera_ecc/$flow_variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chimaera_ecc/$flow_variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chimaera_ecc/$flow_variant/6_final.gds"

# release 1.1's die, rows and pins
[frozen]
start = "constraints/chimaera_ecc_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a drop-in for release 1.1 in geometry: it keeps release 1.1's die, core, ports, pin shapes and pin order, which the DEF holds as written from release 1.1's final database (run r25)"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the kit's main rules; the extra rules are left out, as a release of this size does
[decks]
extra_rules = false

# modes, func first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# status, memory test result and scan data, north
[[timing.port]]
name = ["st_*", "mbist_*", "scan_in*", "scan_out*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]
driver = "sg13g2_buf_4"
load_ff = 20

# functional ports in capture and memory test, as in func
[[timing.port]]
name = "ch_*"
modes = ["capture", "bist"]
input_ns = [0.0, 4.55]
output_ns = [0.0, 4.55]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pl_*"
modes = ["capture", "bist"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# every signal port in scan shift, 40% of the shift period
[[timing.port]]
name = ["ch_*", "pl_*", "st_*", "mbist_*", "scan_in*", "scan_out*", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test controls
[[timing.port]]
name = ["core_clk", "reg_clk", "scan_clk", "core_rst_n", "reg_rst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_toggle", "u_reg_file.ack_toggle"]
reason = "request and acknowledge toggles, each through sync_2ff in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_reg_reset_sync.stage2"]
reason = "each domain's synchronized reset reaches the other domain's handshake as a level through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.request_we", "u_reg_if.request_addr", "u_reg_if.request_wdata"]
reason = "request word held from the request toggle until the acknowledge; the core samples it only on an access, which follows from u_reg_file.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.ack_rdata"]
reason = "read word held from the acknowledge toggle until the next request; reg_rdata loads it only when the access is done, which follows from u_reg_if.u_ack_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each reset asserts at any time and is released through reset_sync in its own domain; test modes hold both released"

# macros while shifting
[[crossing]]
scheme = "other"
from = ["*"]
to = ["*_ram*.u_macro.*"]
modes = ["shift"]
reason = "core_clk is stopped while scan_clk runs and scan_en holds every MEN and BIST_MEN low, so no macro takes an input from a shifting flop, and every macro output holds while the flops behind it shift"

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched into chains by the flow, and scan_out is tied low in the RTL"

# ports that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["st_word[8]", "st_word[9]", "st_word[10]", "st_word[11]"]
reason = "bits 11:8 of the status word are zero in every status word, as the interface specification's status table gives them"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a bit above bit 5 (threshold 2:0, limit 5:0, CONTROL bit 0), and writes to unimplemented bits are ignored, as the interface specification's register map says"

# clock tree targets of release 1.2 (physical design, section "Clock tree of release 1.2")
[[goal]]
figure = "clock_power_mw"
max = 45.0

[[goal]]
figure = "power_mw"
max = 110

[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
max = 3.5

[[goal]]
figure = "capture_against_func_arrival_slow_ns"
value = "clock_arrival_core_clk_capture_slow_1p08V_125C_ns - clock_arrival_core_clk_func_slow_1p08V_125C_ns"
min = -0.2
max = 0.2

[[goal]]
figure = "setup_slack_ns"
min = 0.1

# release 1.1's cell area (run r25). Release 1.3 moves it to release 1.2's 1,116,201 um2 with its
# spare cells, which main does not build yet (RELEASE_1V3=0)
[[goal]]
figure = "cell_area_um2"
max = 1179135
