include = "signoff/azimuthal_integrator.limits.toml"
design = "design.json"

[files]
synth = "build/synth/azimuthal_integrator.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
