include = "signoff/azimuthal_integrator_bins512_power.limits.toml"
name = "azimuthal_integrator_bins512_power"
design = "$source/design.json"
# core_clk and reg_clk come from one chip clock, reg_clk at half rate and in phase, and every path
# between them is timed
related_clocks = [["core_clk", "reg_clk"]]

# Release 1.8 is release 1.7 with lower power, in 1.7's outline. -D layout=FOLDER judges another
# layout of the same netlist, -D source=FOLDER the same RTL under another bench, and -D synth=FOLDER
# with the other two a trial's netlist.
[vars]
layout = "build/bins512_power/layout"
source = "build/bins512_power/source"
synth = "build/bins512_power/synth"

[files]
synth = "$synth/azimuthal_integrator.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
# Access power that the analysis leaves out of each instance, from make sram-power on this level's
# workload run (run 28, scripts/sram_power.py). Each lane memory's access rests on one switching
# pin, so the analysis counts it at its duty and leaves nothing out. The merged memory reads while
# its write enable is low and its read enable, the write enable's complement, is high, and the
# analysis takes the two as independent signals.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.075

# The kit's extra rules run on one core. A release leaves them out above 10,000 cells, and so does
# the whole run.
[decks]
extra_rules = false

# Planted faults, each in the patched copy of the sources and caught by the named run. Those of 1.7
# name the 1.7 copy, and their build applies them to the 1.8 copy instead.

[[fault]]
name = "bins512_bin_folded"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_bin_folded.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=edges+bin_edges,seed=1"

[[fault]]
name = "bins512_outer_neighbor_127"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_outer_neighbor_127.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=edges+bin_edges,seed=1"

[[fault]]
name = "bins512_diagonal_accepted"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_diagonal_accepted.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=edges+bin_edges,seed=1"

[[fault]]
name = "bins512_merge_256"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_merge_256.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=core_reset+sweep_reset+statistics_reset,seed=1"

[[fault]]
name = "bins512_merge_1024"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_merge_1024.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=workload,seed=1"

[[fault]]
name = "bins512_profile_128"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_profile_128.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=edges+bin_edges,seed=1"

[[fault]]
name = "bins512_tlast_early"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_tlast_early.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=edges+bin_edges,seed=1"

[[fault]]
name = "bins512_id_1024"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_id_1024.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=registers,seed=1"

[[fault]]
name = "bins512_id_revision"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_id_revision.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=registers,seed=1"

[[fault]]
name = "bins512_diagonal_bin_added"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_diagonal_bin_added.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=edges+bin_edges,seed=1"

[[fault]]
name = "bins512_clear_256"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_clear_256.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=edges+bin_edges,seed=1"

[[fault]]
name = "bins512_merge_count_wraps"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_merge_count_wraps.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=saturation+mismatch+fullest_bin,seed=1"

[[fault]]
name = "bins512_invalid_count_wraps"
build = "sed s,build/bins512/source/,build/bins512_power/source/, tests/faults/bins512_invalid_count_wraps.patch | patch -p1 --fuzz=0"
fails = "bench:run/test=wrap+invalid_limit,seed=1"

# faults of the 1.8 bench and of the power patches

[[fault]]
patch = "tests/faults/bins512_power_sweep_address_kept.patch"
fails = "bench:run/test=core_reset+sweep_reset+statistics_reset,seed=1"

[[fault]]
patch = "tests/faults/bins512_power_pending_frame_kept.patch"
fails = "bench:run/test=core_reset+sweep_reset+statistics_reset,seed=1"

[[fault]]
patch = "tests/faults/bins512_power_profile_skid_kept.patch"
fails = "bench:run/test=core_reset+sweep_reset+statistics_reset,seed=1"

[[fault]]
patch = "tests/faults/bins512_power_forwarding_address_stage.patch"
fails = "bench:run/test=bursts+lane_bursts,seed=1"

[[fault]]
patch = "tests/faults/bins512_power_slice_word_early.patch"
fails = "bench:run/test=workload,seed=1"

# Release 1.8 is integrated in place of 1.7.
[frozen]
start = "build/bins512/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 keeps the ports, pin shapes, pin order and outline of release 1.7"
