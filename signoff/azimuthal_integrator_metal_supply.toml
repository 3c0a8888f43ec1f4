include = "signoff/azimuthal_integrator_metal_common.toml"
name = "azimuthal_integrator_metal_supply"

# The supply figure of release 1.6 for the chip: the power over frame 1 of the workload, which
# streams at three contributions a cycle from its first pixel beat to its last, and the static drop
# at that power. tools/stream_window.sh measured the window on the 1.6 workload run (make
# supply-windows).
[power]
from_ns = 15344.494
to_ns = 347678.458
# Access power that the analysis leaves out of each instance over the window, from make sram-power
# on this configuration's run (run 27). The enables are high on nearly every cycle of the window,
# so the square of the duty is close to the duty.
macro_mw.RM_IHPSG13_2P_1024x32_c2_bm_bist = 0.036
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 0.067
