include = "signoff/azimuthal_integrator_metal_common.toml"
name = "azimuthal_integrator_metal"

# Release 1.6, whose settings the supply figure's configuration shares.
[power]
# Access power that the analysis leaves out of each instance, from make sram-power on this
# level's workload run (run 27, scripts/sram_power.py): the analysis takes a port's enable pins as
# independent signals, so an access whose enables share a net counts at the square of its duty.
macro_mw.RM_IHPSG13_2P_1024x32_c2_bm_bist = 2.378
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 0.214
