include = "signoff/vpc_slice.limits.toml"
design = "designs/vpc_slice.json"
patience = 4

[files]
synth = "build/flow/orfs/results/sky130hd/vpc_slice/base/1_2_yosys.v"
odb = "build/flow/base/final.odb"
gds = "build/flow/base/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpc_slice.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the plain flops after synthesis and are stitched into eight chains after placement"
