# The kit's whole DRC deck, extra rules included, on the signed-off layout. It runs alone with
# --only drc and its own --out, because the extra rules take over an hour on one core.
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
extra_rules = true
