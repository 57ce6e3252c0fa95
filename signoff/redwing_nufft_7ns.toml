# The 7.0 ns derivative: the same function, ports, pins and outline as the 8.0 ns block, with each bank made of two
# 256x32 two-port macros. It is built into build/7ns by 'make GRADE=7ns' and has its own design JSON, with clk at
# 7.0 ns for the bench and the power runs.
include = ["signoff/redwing_nufft_7ns.limits.toml", "signoff/redwing_nufft_common.toml"]
design = "design_7ns.json"
patience = 8

[vars]
results = "build/7ns/flow/results/ihp-sg13g2/redwing_nufft/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { REDWING_CLK_PERIOD = "7.0", REDWING_CLK_SETUP_UNCERTAINTY = "0.21" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
