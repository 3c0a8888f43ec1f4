include = "signoff/azimuthal_integrator_bins512_power.toml"

# The supply figure of release 1.8 for the chip: the power over frame 1 of the workload, which
# streams at three contributions a cycle from its first pixel beat to its last, as the bench's
# FIGURE lines give it, and the static drop at that power. The run keeps the name of 1.8's
# configuration, whose every setting it shares, and the memory correction of its whole run.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
