# The kit's whole DRC deck, extra rules included, on the signed-off layout. It runs alone with
# --only drc and its own --out, because the extra rules take over an hour on one core.
include = "signoff/azimuthal_integrator_bins512.limits.toml"
design = "build/bins512/source/design.json"

# the layout of the 512-bin derivative, release 1.7
[vars]
layout = "build/bins512/layout"

[files]
synth = "build/bins512/synth/azimuthal_integrator.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
