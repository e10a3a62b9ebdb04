include = "signoff/lewes_ra_150r2.limits.toml"
design = "build/lewes_ra_150r2/design.json"
patience = 3

[files]
synth = "build/lewes_ra_150r2/1_synth.v"
def = "build/lewes_ra_150r2/final.def"
gds = "build/lewes_ra_150r2/final.gds"

# the flow builds with the kit's own technology and cell LEFs, whose generated via rules its DEF names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/lewes_ra_150r2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewes_ra_150r2/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lewes_ra_150r2/mbist.sdc"]

# The kit's models of both macros, which also report the lane macros' pins to the bench, so that the bench checks
# each macro's read and write enables against the reference model without reaching inside the design.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "build/lewes_ra_150r2/src/tb/ra_sram_access_model.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "build/lewes_ra_150r2/src/tb/ra_sram_access_model.sv"

# drivers and loads of every port, which the specification leaves open
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# scan chain ends, timed in every mode because the scan flops' data checks do not depend on the scan enable
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]

# the hardened lane, placed four times
[[macro]]
name = "ra_lane"
lef = "build/ra_lane_150r2/ra_lane.lef"
gds = "build/ra_lane_150r2/final.gds"
lib = { slow = "build/ra_lane_150r2/ra_lane_slow.lib", typical = "build/ra_lane_150r2/ra_lane_typ.lib", fast = "build/ra_lane_150r2/ra_lane_fast.lib" }

# Each lane takes the raw core reset and releases it through its own synchronizer, which the lane's own run
# checks; at this level the lane is a macro with no flip-flop at its pin.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
reason = "the lane re-synchronizes the raw core reset in its own u_reset_sync, which the lane's run checks as a reset crossing"

# raw resets, each released through a synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "the resets are asserted asynchronously and released through u_core_reset, u_host_reset and u_tap.u_tap_reset"

# in shift mode test_mode bypasses the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "host_rst_n", "trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan, and the tester holds the resets inactive while it shifts"

# result FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.write_gray", "u_result_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, in which one bit changes at each push or pop, with each bit through its own two-stage synchronizer"

# each side of the result FIFO sees the other side's reset as data
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_host_reset.stage2"]
reason = "the released core and host resets are levels, sampled by u_result_fifo.u_core_running_sync and u_host_running_sync"

# result words
[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.words*"]
reason = "a FIFO word is held from its push until its pop, and the read side loads it only after the write pointer has come through its synchronizer"

# memory BIST control between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start", "u_mbist_control.status"]
reason = "the start level from the TAP and the status levels from the core domain each pass a two-stage synchronizer"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement, and the RTL drives scan_out low"

# the supply pins: five taps a rail on the TopMetal2 rails along the north edge, where the chip's core ring lands
[power]
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"
sources.VDD = [["TopMetal2", 342.815, 991.70], ["TopMetal2", 1028.445, 991.70], ["TopMetal2", 1714.08, 991.70], ["TopMetal2", 2399.71, 991.70], ["TopMetal2", 3085.34, 991.70]]
sources.VSS = [["TopMetal2", 342.815, 976.70], ["TopMetal2", 1028.445, 976.70], ["TopMetal2", 1714.08, 976.70], ["TopMetal2", 2399.71, 976.70], ["TopMetal2", 3085.34, 976.70]]

# The kit's extra rules run on one core and take over an hour on this die; the main deck runs in full. A release
# run leaves them out above 10,000 cells as well.
[decks]
extra_rules = false

# The derivative has its own outline and pin positions, so only what stays the same at the chip is held: release
# 1.5's ports and the order of the pins on each edge, from its routed top.
[frozen]
start = "build/lewes_ra_150b2/final.def"
keep = ["ports", "pin_order"]
reason = "derivative R2 is a part of its own in an outline sized from what it holds, with release 1.5's ports, edges and pin order at new positions"
