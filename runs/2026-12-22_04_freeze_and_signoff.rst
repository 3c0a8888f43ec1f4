RTL freeze and whole sign-off
=============================

Three changes followed run 3, and the RTL was then frozen with its outline. The whole sign-off
ran once with ``--record`` to write ``runs/signoff.csv``, and then from a clean checkout of
commit eb0c66a with ``make signoff``.

Causes and fixes
----------------

Global routing of run 3 left 307 tracks over the adjusted capacity, most on Metal3. The
global router named the tightest area at (1540, 533) um, in the 45 um channel above the
single-port macro, where the merged word comes down the gap between lanes 1 and 2 and runs
along the macro's pin edge beside the statistics reads::

    Metal3          374665         62135           16.58%             5 /  0 / 248
    Metal5         1012824         93614            9.24%             3 /  0 / 58
    [INFO GRT-9011] Tightest area (1540.8, 532.8) (1569.6, 561.6) um: 109% of what detailed routing can fill

The channel is now 75.6 um (20 rows), which left 88 tracks over, and Metal3 keeps 60% of its
tracks for global routing instead of half, since detailed routing takes seconds on this block.
With the frozen outline, global routing ends with no overflow.

The layout had timed with the kit's cell Liberty, a newer revision than the platform's copy
that sign-off reads, and read 0.26 to 0.31 ns less slack at the slow corner on a trial layout.
Synthesis, layout and the equivalence reference now read the platform's copy.

Outline at RTL freeze
---------------------

The frozen RTL's scan netlist holds 510,955 um2 of cells. With the macros at 56% and 1.5:1 this
is a core of 5,238 sites by 444 rows, 2,514.24 x 1,678.32 um, at 55.93%. The floorplan now keeps
that outline and logs the size that a later netlist would ask for.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (42f192b)
     - This run (eb0c66a)
   * - Global route overflow
     - 90 tracks
     - 0
   * - Setup WNS, worst mode and corner
     - 1.038 ns
     - 1.580 ns
   * - Hold WNS, worst mode and corner
     - 0.111 ns
     - 0.091 ns
   * - Accumulate loop setup slack, slow and fast
     - 2.97 and 6.84 ns
     - 2.82 and 6.80 ns
   * - Block setup slack by the same script, slow and fast
     - 0.99 and 3.46 ns
     - 1.47 and 3.84 ns
   * - Cells, cell area, utilization
     - 31,455, 560,659 um2, 57.09%
     - 31,220, 558,968 um2, 57.06%
   * - Static IR drop, power
     - 0.32%, 41.4 mW
     - 0.29% (3.45 mV), 41.6 mW
   * - Clock slew at the registers (typical), skew at the port registers
     - \-
     - 66.7 ps, 0.105 ns
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The summary of ``make signoff`` from the clean checkout::

    layout       passed       46 s
    views        passed       10 s
    signoff      passed      426 s  SIGNOFF PASS azimuthal_integrator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    loop-slack   passed        3 s  slow loop worst 2.823; slow block worst 1.466; fast loop worst 6.799; fast block worst 3.842
    scan-shift-final passed        2 s
    four-state   passed        0 s
    make signoff: 6 passed, 0 open, 0 failed

Lines of the sign-off command's report from that run::

    PASS  slack        30 of 30 items passed, 68 s
    PASS  gatesim      22 of 22 items passed, 229 s
    PASS  rtl          7 of 7 items passed, 286 s
    PASS  ir           2 of 2 items passed, 306 s
    PASS  lvs          11 of 11 items passed, 422 s
    PASS  drc          3 of 3 items passed, 422 s

Left unchecked: the kit's extra DRC rules, which the configuration leaves out as a release
does above 10,000 cells, and the density rules. The IR drop is fed over every TopMetal1 strap,
the block's supply pins, and leaves out the chip's drop above them.
