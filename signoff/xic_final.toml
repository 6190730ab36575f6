# Mokpo-XIC final revision
# make final-sources writes the design file and the patched copy that it names.
include = "signoff/xic_final.limits.toml"
design = "build/final/design.json"
patience = 4

[vars]
flow = "build/final/flow"

[files]
synth = "$flow/results/ihp-sg13g2/xic/base/1_2_yosys.v"
odb = "$flow/results/6_final.odb"
gds = "$flow/results/6_final.gds"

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

# scan ports stand in the RTL, and the flow stitches the chains to them
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the physical flow after synthesis"

# The kit's extra DRC rules are left out, as a release leaves them out for a
# block of over 10,000 cells. They took 8,436 s of the DRC check's 10,036 s on
# the base of a353cb7 and found 0 errors there (run record Layout run on
# a353cb7); the main rules still run on every layout.
[decks]
extra_rules = false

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

# scan ports keep the data port budgets in func and a quarter period each in test
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# register port handshake levels and the core's ready flag
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_req_level", "u_regs.core_ack_level", "u_regs.core_ready"]
reason = "handshake levels, each sampled by a two-stage synchronizer in the receiving domain"

# request fields held under the request level
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cfg_hold_we", "u_cfg_port.cfg_hold_addr", "u_cfg_port.cfg_hold_wdata"]
reason = "held in clk_cfg from before cfg_req_level rises until the core acknowledges, and copied by the core only after the synchronized request level"

# read data held under the acknowledge level
[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "held in clk_core from before core_ack_level rises until the request falls, and captured in clk_cfg only on the synchronized acknowledge"

# functional resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "asserted asynchronously and released through each domain's reset synchronizer"

# test-mode resets
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin directly and holds both resets released through shift and capture"

# scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch holds scan data for half a cycle where a chain passes from clk_cfg to clk_core flip-flops"

# Compare the final layout with the routed base database as the base flow
# writes it. Placement is not kept, because the drop changes cells of the
# lanes, the LMS unit and the register block.
[frozen]
start = "build/flow/results/6_final.odb"
keep = [
    "ports",      # the chip top wires the same ports to both revisions
    "pins",       # pin shapes and places are fixed at base sign-off
    "pin_order",  # demodulator and decoder pins stay in link order on their edges
    "outline",    # die and core are the base outline
]
layers = [
    "TopMetal1",  # the power grid's top layer, which no signal uses
]
reason = "the final drop closes inside the base outline, pins and power grid, and the chip top takes either revision at the same place"
