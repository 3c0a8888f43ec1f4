Release 1.0
===========

Release 1.0 is commit caae4c8. It differs from the second release run (run 10) in the fill
step alone.

Filler spacing
--------------

The kit's extra DRC rules, run on the GDS of run 10 with
``signoff/azimuthal_integrator_full_drc.toml`` (``--only drc``, one core, 2,872 s), found 37
markers, all of them filler shapes too close to each other::

    fail rule/M1Fil.b: 2 of 'Min. Metal1:filler space = 0.42' at (1030.24, 566.25), (1775.68, 566.25)
    fail rule/M2Fil.b: 30 of 'Min. Metal2:filler space = 0.42' at (134.36, 713.77), (613.88, 985.04), ...
    fail rule/M3Fil.b: 3 of 'Min. Metal3:filler space = 0.42' at (828.49, 22.75), ...
    fail rule/M4Fil.b: 2 of 'Min. Metal4:filler space = 0.42' at (253.16, 1683.07), (1584.44, 550.92)

The fill step places each pass's boxes polygon by polygon of the open area, and the pattern's
origin is chosen for each polygon. Where two polygons of a later pass meet, their boxes stood
0.29 to 0.34 um apart (at (134.2, 713.1) um, two boxes of 1.6 um on Metal2 at 0.32 um). The
step now drops a box that comes closer than the filler spacing to one placed before it, and
keeps the later passes two grid steps further from the earlier boxes, to cover the snap onto
the drawing grid. A space check of every filler layer at 0.42 um (3 um on TopMetal1) then found
nothing, against 41 pairs before. The fill lost 0.05% of the die on Activ and less elsewhere.

Runs
----

The commit was cloned into an empty folder and built and signed off there with nothing carried
over (``.ci/run``, which calls ``make ci``, with an empty home folder). ``make ci`` took 16
minutes::

    layout       passed      124 s
    views        passed      145 s
    signoff      passed      624 s  SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels
    loop-slack   passed        3 s  slow loop worst 2.912; slow block worst 1.542; fast loop worst 6.818; fast block worst 3.833
    scan-shift-final passed        3 s
    four-state   passed        0 s
    make signoff: 6 passed, 0 open, 0 failed
    ...
    ci: 6 passed, 0 failed

The sign-off command's release run then read the same build::

    signoff run signoff/azimuthal_integrator.toml --release -j 8 --out build/signoff/release
    PASS  drc          3 of 3 items passed, 552 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 36 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels

Its report gives ``release: true`` and no check left out. Nothing is pending. The density rules
ran on the same GDS with ``signoff/azimuthal_integrator_density.toml`` and failed only on the
chip's TopMetal2::

    FAIL  drc          3 of 4 items passed, 719 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

    Activ 35.26%, GatPoly 24.18%, Metal1 36.92%, Metal2 41.60%, Metal3 43.04%,
    Metal4 45.99%, Metal5 38.65%, TopMetal1 48.15%, TopMetal2 0%

Every figure of the whole sign-off equals run 10's, since the fill is not in the database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold WNS, worst mode and corner
     - +1.542 and +0.091 ns
   * - Accumulate loop slack, slow and fast
     - 2.912 and 6.818 ns
   * - Throughput, holdoff at the condition's bound, stalls in bursts
     - 2.987 contributions a cycle, 1,017 cycles, 0
   * - Power and worst static drop
     - 64.4 mW, 3.42 mV (0.29%)
   * - Cells synthesized and routed, utilization routed
     - 25,702, 31,231, 57.06%
   * - Coverage of lines and branches, mutants, planted faults
     - 99.7%, 99.0%, 30 of 30 (control 20 of 20), 5 of 5
   * - DRC markers, LVS
     - 0, clean

The kit's whole deck, extra rules included, ran on the release GDS with its own configuration::

    signoff run signoff/azimuthal_integrator_full_drc.toml --only drc -j 1 --out build/signoff-full-drc
    PASS  drc          3 of 3 items passed, 3339 s
    Number of DRC errors for maximum rule set: 0

Not checked: the inside of the SRAM macros, which the decks read as the kit's black boxes, and
the effect of the floating fill on timing, since no extraction includes it.
