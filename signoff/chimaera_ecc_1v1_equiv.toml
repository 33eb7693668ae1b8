# Chimaera-ECC: release 1.2's final netlist against release 1.1's RTL

# Release 1.2 changes only the clock structure of release 1.1. This configuration runs with
# --only equiv, and its synthesized netlist is release 1.1's RTL as synthesized at its release
# (make release-1v1-synth).
include = "signoff/chimaera_ecc.limits.toml"
design = "design.json"
patience = 4

[vars]
flow_variant = "eco"

[files]
synth = "build/release_1v1/source/build/clear/tree/build/flow/results/ihp-sg13g2/chimaera_ecc/clear/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chimaera_ecc/$flow_variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chimaera_ecc/$flow_variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched into chains by the flow, and scan_out is tied low in the RTL"
