include = ["signoff/redwing_nufft.limits.toml", "signoff/redwing_nufft_common.toml"]
design = "design.json"
patience = 6

[vars]
results = "build/flow/results/ihp-sg13g2/redwing_nufft/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

