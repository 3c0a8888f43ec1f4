# The kit's density rules on the filled GDS. They run alone with --only drc and their own --out.
include = "signoff/azimuthal_integrator_bins512_power.limits.toml"
design = "build/bins512_power/source/design.json"

# the layout of release 1.8
[vars]
layout = "build/bins512_power/layout"

[files]
synth = "build/bins512_power/synth/azimuthal_integrator.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = false
density = true
