First release run
=================

This run made commit 03c944d a release candidate. It was superseded by run 10, after three
unloaded buffers were found in the routed netlist and the GDS gained density fill (run 9). The
commit was cloned into an empty folder and built and signed off there
with nothing carried over, as continuous integration does (``.ci/run``, which calls ``make ci``,
with an empty home folder).

::

    layout       passed       53 s
    views        passed      144 s
    signoff      passed      726 s  SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels
    loop-slack   passed        3 s  slow loop worst 2.920; slow block worst 1.580; fast loop worst 6.818; fast block worst 3.844
    scan-shift-final passed        2 s
    four-state   passed        0 s
    make signoff: 6 passed, 0 open, 0 failed
    ...
    lane repeat check passed on run bursts
    ci: 6 passed, 0 failed

``make ci`` took 16 minutes. The sign-off command's release run then read the same build::

    signoff run signoff/azimuthal_integrator.toml --release -j 8 --out build/signoff/release
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 25 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels

Its report gives ``release: true`` and no check left out. Nothing is pending. Every figure
equals run 7's, as the record check shows: the layout, the bench and the tools gave the same
results from the clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold WNS, worst mode and corner
     - +1.580 and +0.091 ns
   * - Accumulate loop slack, slow and fast
     - 2.920 and 6.818 ns
   * - Throughput, holdoff at the condition's bound, stalls in bursts
     - 2.987 contributions a cycle, 1,017 cycles, 0
   * - Power and worst static drop
     - 64.4 mW, 3.47 mV (0.29%)
   * - Cells synthesized and routed, utilization routed
     - 25,702, 31,220, 57.06%
   * - Die
     - 2,527.68 x 1,693.44 um, 4,280,474 um2
   * - Coverage of lines and branches, mutants
     - 99.7%, 99.0%, 30 of 30 (control 20 of 20)
   * - DRC markers, LVS
     - 0, clean

The sign-off notes name what was left out, among them:

::

    note: activity comes from a run without cell delays, so glitch power is left out
    note: static, with ideal supplies: VDD over its 16 pin shapes on TopMetal1; VSS over its 15 pin shapes on TopMetal1
    note: not a full proof: 230 of 17429 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_accumulator.multiply_signal[0], ...)

The last note is the sign-off command's own comparison of the routed netlist with the RTL. The
project's equivalence check (``make equiv``, part of ``make ci``) proves the placed netlist
equal to the RTL in full.

Not run: the kit's extra DRC rules, which a release leaves out above 10,000 cells and which
passed on the same layout in run 6, and the density rules.
