include = "signoff/azimuthal_integrator_bins512.toml"

# Release 1.7 over frame 1 of the workload, the window of the 1.8 supply figure (the two releases
# run the same frames at the same rate), for the breakdown of its power while a frame streams.
# tools/stream_window.sh measured the window on the 1.7 workload run. The memory correction is the
# whole run's, so the memory group is taken from make sram-power on this run instead.
[power]
from_ns = 7723.714
to_ns = 335708.494
