Second release run
==================

This run made commit bd213df a release candidate. It was superseded by run 11, after the kit's
extra DRC rules found filler shapes too close together on this GDS. Two changes had followed
the first release run (run 8).

* The netlist held three buffers that drove nothing (``rebuffer426``, ``rebuffer2673`` and the
  inverter ``rebuffer2`` behind the first), left by placement repair. A query of the routed
  netlist found them, and the placement stage now removes every buffer or inverter whose output
  has no load, repeating until none is left::

      unloaded buffers removed: 3 rebuffer426, rebuffer2673, rebuffer2

  The routed netlist has none. Placement, the clock trees and routing were rebuilt from there.
* The GDS carries density fill (run 9).

The commit was cloned into an empty folder and built and signed off there with nothing carried
over, as continuous integration does (``.ci/run``, which calls ``make ci``, with an empty home
folder). ``make ci`` took 13 minutes::

    layout       passed      117 s
    views        passed      136 s
    signoff      passed      515 s  SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels
    loop-slack   passed        3 s  slow loop worst 2.912; slow block worst 1.542; fast loop worst 6.818; fast block worst 3.833
    scan-shift-final passed        2 s
    four-state   passed        0 s
    make signoff: 6 passed, 0 open, 0 failed
    ...
    lane repeat check passed on run bursts
    ci: 6 passed, 0 failed

The sign-off command's release run then read the same build::

    signoff run signoff/azimuthal_integrator.toml --release -j 8 --out build/signoff/release
    PASS  drc          3 of 3 items passed, 455 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 25 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels

Its report gives ``release: true`` and no check left out. Nothing is pending. The figures equal
those that ``make signoff SIGNOFF_RECORD=1`` recorded for the layout without unloaded buffers
(commit c727da6), which the whole sign-off with fill (commit ba97038) left unchanged, and the
GDS is byte for byte the one built in the working folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (03c944d)
     - This run (bd213df)
   * - Setup and hold WNS, worst mode and corner
     - +1.580 and +0.091 ns
     - +1.542 and +0.091 ns
   * - Accumulate loop slack, slow and fast
     - 2.920 and 6.818 ns
     - 2.912 and 6.818 ns
   * - Throughput, holdoff at the condition's bound, stalls in bursts
     - 2.987, 1,017 cycles, 0
     - 2.987, 1,017 cycles, 0
   * - Power and worst static drop
     - 64.4 mW, 3.47 mV
     - 64.4 mW, 3.42 mV
   * - Cells routed, utilization routed
     - 31,220, 57.06%
     - 31,231, 57.06%
   * - Coverage of lines and branches, mutants
     - 99.7%, 99.0%, 30 of 30
     - 99.7%, 99.0%, 30 of 30
   * - DRC markers, LVS, density
     - 0, clean, no fill
     - 0, clean, fill on every layer but TopMetal2

The lane repeat check printed, for the bursts run::

    lane contributions distance 1 distance 2 distance 3 distance 4      run    burst
       0          5585       2271       2311       2393       3326       10     1538
       1          5642       2204       2136       2188       3345        6     1533
       2          3825        782        806        853       2076        4      374

The kit's extra DRC rules, which a release leaves out above 10,000 cells, were run on this GDS
afterwards with ``signoff/azimuthal_integrator_full_drc.toml`` and found 37 markers of the
filler spacing rules (run 11).
