include = "signoff/ra_lane_150r2.limits.toml"
design = "build/ra_lane_150r2/design.json"
patience = 2

[files]
synth = "build/ra_lane_150r2/1_synth.v"
def = "build/ra_lane_150r2/final.def"
gds = "build/ra_lane_150r2/final.gds"

# the flow builds with the kit's own technology and cell LEFs, whose generated via rules its DEF names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/ra_lane_150r2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ra_lane_150r2/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ra_lane_150r2/mbist.sdc"]

# The kit's models of both macros, which also report the lane macros' pins to the bench, so that the bench checks
# each macro's read and write enables against the reference model without reaching inside the design.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "build/lewes_ra_150r2/src/tb/ra_sram_access_model.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "build/lewes_ra_150r2/src/tb/ra_sram_access_model.sv"

# Every lane port is registered in the lane and again at the top level, across a spine wire. The top's register
# and wire take 3.0 ns of the core period, which leaves the lane about 3.7 ns at 150 MHz.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Ports on which the flat timing of the grade's placed top measured more than 3.0 ns for the top's register and
# spine wire: each budget is that share plus 0.3 ns, rounded up to 0.1 ns.
[[timing.port]]
name = "in_valid"
input_ns = [0.0, 3.4]

[[timing.port]]
name = "in_data*"
input_ns = [0.0, 4.6]

[[timing.port]]
name = "mbist_start"
input_ns = [0.0, 4.1]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.2]

[[timing.port]]
name = "kill_valid"
output_ns = [0.0, 3.8]

[[timing.port]]
name = "res_valid"
output_ns = [0.0, 4.3]

[[timing.port]]
name = "res_data*"
output_ns = [0.0, 3.8]

[[timing.port]]
name = "mbist_fail"
output_ns = [0.0, 3.4]

# The top-level bench sees the lane only through the top, which drops the lane's end-of-sweep count and leaves
# its idle output open. This bench drives the lane's own ports.
[[extra_bench]]
top = "ra_lane_tb"
files = ["build/lewes_ra_150r2/src/tb/ra_model_pkg.sv", "build/lewes_ra_150r2/src/tb/lewes_ra_tb_pkg.sv",
    "build/lewes_ra_150r2/src/tb/ra_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lane +seed=1", "+test=lane +seed=2", "+test=mbist"]

# raw core reset, released through the lane's own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the raw core reset is asserted asynchronously and released through u_reset_sync"

# in shift mode test_mode bypasses the synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan, and the tester holds the reset inactive while it shifts"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement, and the RTL drives scan_out low"

# the lane is fed over its own TopMetal1 supply pins
[power]
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"
