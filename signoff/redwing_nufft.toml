include = "signoff/redwing_nufft.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/redwing_nufft/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/redwing_nufft/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/redwing_nufft/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
