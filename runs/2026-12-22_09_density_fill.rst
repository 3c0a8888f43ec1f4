Density fill
============

The kit's density rules, run on the signed-off GDS of commit 03c944d (run 8) with
``signoff/azimuthal_integrator_density.toml``, failed on nine layers. The GDS had no filler
shapes, and TopMetal1 carried only the supply straps::

    Activ 33.31% [min 35], GatPoly 24.18% [min 15], Metal1 26.12%, Metal2 19.86%, Metal3 22.67%,
    Metal4 22.30%, Metal5 10.59% [min 35, max 60], TopMetal1 2.28% [min 25, max 70], TopMetal2 0 [min 25]
    failed rules: AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c, TM2.c

``flow/fill.py`` now runs after the merge in the GDS rule. It finds the open area of each layer
on 100 um tiles in four threads, with the kit's spacings from its rule table plus 0.08 um:
0.5 um to Metal1 to Metal5 and their pins, 3.08 um to TopMetal1, and 1.18 um to every cell and
macro outline for Activ. Metal1 to Metal4 get no fill over the SRAMs, whose layouts draw on them.
It then places boxes of up to 4.6 um (8 um on TopMetal1) in that area, with smaller boxes in a
second and third pass where the larger do not fit, and writes them as plain shapes on datatype 22
of the top cell. On the routed database of that commit::

    fill: keep-outs in 61 s
    fill: layer 1/22, 9361 shapes, 84898 um2, 1.98% of the die
    fill: layer 8/22, 68141 shapes, 462796 um2, 10.81% of the die
    fill: layer 10/22, 93852 shapes, 929182 um2, 21.71% of the die
    fill: layer 30/22, 89964 shapes, 874017 um2, 20.42% of the die
    fill: layer 50/22, 114545 shapes, 1017544 um2, 23.77% of the die
    fill: layer 67/22, 74458 shapes, 1191328 um2, 27.83% of the die
    fill: layer 126/22, 30681 shapes, 1963584 um2, 45.87% of the die
    fill: build/layout/final.gds in 78 s

The GDS that sign-off read below was filled by the step as it stood just before commit 470349c.
The step of the branch's last commit gives exactly the same filler shapes (the XOR of every
filler layer is empty), writes no time stamps, and gave the same file in two runs of 77 and
80 s, using up to 0.57 GB. The Makefile's GDS rule, merge and fill together, took 80 s and
wrote that file again.

Sign-off on the filled GDS::

    signoff run signoff/azimuthal_integrator_density.toml --only drc -j 2 --out build/signoff-density
    FAIL  drc          3 of 4 items passed, 647 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

    signoff run signoff/azimuthal_integrator.toml --only drc,lvs -j 2 --out build/signoff-decks
    PASS  lvs          11 of 11 items passed, 590 s
    PASS  drc          3 of 3 items passed, 612 s

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill (um2)
     - Density before (%)
     - Density after (%)
     - Rule (%)
   * - Activ
     - 84,898
     - 33.31
     - 35.30
     - 35 to 55
   * - GatPoly
     - 0
     - 24.18
     - 24.18
     - 15 or more
   * - Metal1
     - 462,796
     - 26.12
     - 36.93
     - 35 to 60
   * - Metal2
     - 929,182
     - 19.86
     - 41.57
     - 35 to 60
   * - Metal3
     - 874,017
     - 22.67
     - 43.09
     - 35 to 60
   * - Metal4
     - 1,017,544
     - 22.30
     - 46.07
     - 35 to 60
   * - Metal5
     - 1,191,328
     - 10.59
     - 38.42
     - 35 to 60
   * - TopMetal1
     - 1,963,584
     - 2.28
     - 48.15
     - 25 to 70
   * - TopMetal2
     - 0
     - 0
     - 0
     - 25 to 70

No 800 um window of any layer fails. The one failure left is TM2.c, the global TopMetal2
density, which the block cannot meet because TopMetal2 belongs to the chip. Activ passes by
0.30 points only. Its fill lies in the macro channels and along the core's edge, since filler
cells occupy every row.

Sign-off extracts from the DEF, so its parasitics and the hand-off SPEF leave the floating fill
out. Measured on the filled GDS, fill on a neighbouring layer lies over or under 14.5% of the
routed Metal2 area (signal and supply wiring of the top cell), 38.7% of Metal3 and 42.7% of Metal4, and fill on the same layer keeps at
least 0.5 um from a wire, against the minimum spacing of 0.21 um between wires. Taking the
plate capacitance from the technology LEF (0.0181 fF/um2 for Metal2 at 1.88 um, so about
0.06 fF/um2 across the 0.55 um between two metals), a minimum-width wire fully covered by
grounded fill gains roughly 15% of the platform's 0.17 fF/um for Metal2. Over the covered fractions this is 2 to 6% of
the wire capacitance on Metal2 to Metal4, and less for fill that floats. This is an estimate; no
extraction with fill was run. Against the setup slack of +1.580 ns it is small. Its effect on
the hold slack of +0.091 ns depends on how it loads the clock tree against the data paths, and
was not measured.

Not checked: timing with the fill in the parasitics, and the kit's extra DRC rules, which the
sign-off configuration leaves out above 10,000 cells.
