# Mokpo-XIC base revision
include = "signoff/xic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/xic/base/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xic_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xic_capture.sdc"]

# scan ports exist in the RTL with scan_out tied low until scan is stitched
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the physical flow after synthesis"

[power]
workload = "test=workload"

# boundary drive and load in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# the test modes keep the functional port budgets
[[timing.port]]
name = "dmd*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "dcd*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
