# The kit's whole DRC deck, extra rules included, on the signed-off layout. It runs alone with
# --only drc and its own --out, because the extra rules take over an hour on one core.
include = "signoff/azimuthal_integrator.limits.toml"
design = "design.json"

# -D layout=build/eco/layout runs it on the release 1.1 layout
[vars]
layout = "build/layout"

[files]
synth = "build/synth/azimuthal_integrator.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[decks]
extra_rules = true
