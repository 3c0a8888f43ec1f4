include = "signoff/azimuthal_integrator_compact.limits.toml"
design = "build/metal/source/design.json"
# core_clk and reg_clk come from one chip clock, reg_clk at half rate and in phase, and every path
# between them is timed
related_clocks = [["core_clk", "reg_clk"]]

# Release 1.6 is a metal-only change of the routed 1.5 database: STATUS at 0x18, built from its spare
# cells, and the revision 0x02 of ID. files.synth is the patched sources synthesized with the
# settings of the 1.2 netlist, which the spares' new function is proved against.
[vars]
layout = "build/metal/layout"

[files]
synth = "build/metal/synth/azimuthal_integrator.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# scan ports carry chain data once the chains are stitched
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]

# the tester drives and samples every port a quarter of the shift period from the edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[mode]]
name = "func"
sdc = ["constraints/azimuthal_integrator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azimuthal_integrator_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches hold the scan bit for half a cycle where a chain passes from the reg_clk tree to the core_clk tree, with their reset tied high"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, including writes to read-only or unmapped addresses"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the register bank decodes addr[7:2] and ignores the byte offset"

[[allow]]
what = "unread_input"
names = [
    "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
    "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]",
    "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
    "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
    "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
    "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"
]
reason = "CLIP is the only writable register and holds k and passes in wdata[9:0], written by wstrb[1:0]"

[[allow]]
what = "unread_input"
names = [
    "s_tab_tdata[54]", "s_tab_tdata[55]", "s_tab_tdata[56]", "s_tab_tdata[57]", "s_tab_tdata[58]",
    "s_tab_tdata[59]", "s_tab_tdata[60]", "s_tab_tdata[61]", "s_tab_tdata[62]", "s_tab_tdata[63]",
    "s_tab_tdata[118]", "s_tab_tdata[119]", "s_tab_tdata[120]", "s_tab_tdata[121]",
    "s_tab_tdata[122]", "s_tab_tdata[123]", "s_tab_tdata[124]", "s_tab_tdata[125]",
    "s_tab_tdata[126]", "s_tab_tdata[127]"
]
reason = "bits [63:54] of each of the two table records in a beat are reserved and ignored"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach the logic only through a two-stage synchronizer on their own clock while scan_mode is 0"

# In shift mode scan_mode bypasses both synchronizers, and the shift constraints time the reset pins
# as data on the shift clock. The crossings check does not search a mode that only shifts, so an
# entry for that mode would match nothing and fail.

# The workload run sustains three contributions a cycle at the core period. The block is fed over
# its TopMetal1 straps, which are its supply pins, and the 3% limit counts from them.
[power]
mode = "func"
workload = "test=workload,seed=1"

# The kit's extra rules run on one core. A release leaves them out above 10,000 cells, and so does
# the whole run.
[decks]
extra_rules = false

# design faults that the reviews found, each planted by its patch and caught by the named run
[[fault]]
patch = "tests/faults/forward_sum_removed.patch"
build = "make metal-source"
fails = "bench:run/test=bursts,seed=1"

[[fault]]
patch = "tests/faults/hold_released_early.patch"
build = "make metal-source"
fails = "bench:run/test=edges,seed=1"

[[fault]]
patch = "tests/faults/lane_wraps.patch"
build = "make metal-source"
fails = "bench:run/test=wrap,seed=1"

[[fault]]
patch = "tests/faults/pixel_tuser_ignored.patch"
build = "make metal-source"
fails = "bench:run/test=saturation+mismatch,seed=1"

[[fault]]
patch = "tests/faults/empty_sector_kept.patch"
build = "make metal-source"
fails = "bench:run/test=edges,seed=1"

# status faults, planted in the patched copy of the sources
[[fault]]
patch = "tests/faults/status_ignores_ready.patch"
fails = "bench:run/test=frame_number+status,seed=1"

[[fault]]
patch = "tests/faults/status_last_profile_sticks.patch"
fails = "bench:run/test=frame_number+status,seed=1"

[[fault]]
patch = "tests/faults/status_cleared_by_register_reset.patch"
fails = "bench:run/test=frame_number+status,seed=1"

[[fault]]
patch = "tests/faults/status_revision_kept.patch"
fails = "bench:run/test=registers,seed=1"

[[fault]]
patch = "tests/faults/status_last_beat_only.patch"
fails = "bench:run/test=frame_number+status,seed=1"

[[fault]]
patch = "tests/faults/status_cut_profile_kept.patch"
fails = "bench:run/test=frame_number+status,seed=1"

[[fault]]
patch = "tests/faults/status_profile_ignores_ready.patch"
fails = "bench:run/test=frame_number+status,seed=1"

[[fault]]
patch = "tests/faults/status_bits_apart.patch"
fails = "bench:run/test=frame_number+status,seed=1"

# A metal-only change keeps every cell in its place, filler cells and the fill of the base layers
# included, and may redraw Metal1 to Metal5 and Via1 to Via4 with their fill. The grid's TopVia1
# and TopMetal1 stay as they are.
[frozen]
start = "build/spares/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.6 rewires spare cells of release 1.5 in Metal1 to Metal5 and Via1 to Via4 and changes no base layer"

# no cell is added, removed, resized or moved: the change is made of spares that are already placed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets whose wires the change redrew, recorded
[[goal]]
figure = "metal_nets_rerouted"
value = "nets_rerouted"

# The workload's power, the goal of releases 1.2 and 1.4.
[[goal]]
figure = "power_mw"
max = 59.0

# Static drop on each rail, the block's share of the chip's 3% (32.4 mV) that the integration
# notes give: the chip keeps 27.4 mV down to the block's supply pins.
[[goal]]
figure = "ir_drop_mv"
max = 5.0
