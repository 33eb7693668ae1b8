# Chimaera-ECC sign-off configuration

include = "signoff/chimaera_ecc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/chimaera_ecc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chimaera_ecc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chimaera_ecc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
