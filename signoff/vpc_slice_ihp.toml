include = "signoff/vpc_slice_ihp.limits.toml"
design = "designs/vpc_slice_ihp.json"
patience = 4

[files]
synth = "build/ihp/results/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/vpc_slice_ihp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpc_slice_ihp.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
