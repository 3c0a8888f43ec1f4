Density rules and the whole DRC deck on release 1.8
===================================================

Release 1.8 is a new synthesis, placement and route in the 1.7 outline with 1.7's fill, and 25 of
its 43 GDS layers differ from 1.7's. Its GDS had been judged only by the sign-off's own DRC
without the kit's extra rules and without the density rules. Run 30 runs both on the released
1.8 GDS, each with ``--only drc`` and its own output folder. Run 31 is ``make signoff`` from a
clean checkout, whose 1.8 level now runs both.

The checks (run 30)
-------------------

The GDS was rebuilt in an empty build folder at c20e298 (``make bins512-power-layout``),
and its DEF, netlist and GDS equal the checksums of release 1.8 in ``runs/layout_checksums.txt``.
Two configurations name the 1.8 layout: ``signoff/azimuthal_integrator_bins512_power_density.toml``
(``density = true``) and ``signoff/azimuthal_integrator_bins512_power_full_drc.toml``
(``extra_rules = true``). They include the limits of 1.8 and nothing else changes.

::

    signoff run signoff/azimuthal_integrator_bins512_power_density.toml --only drc -j 2 \
        --out build/signoff/bins512_power_density
    signoff run signoff/azimuthal_integrator_bins512_power_full_drc.toml --only drc -j 4 \
        --out build/signoff/bins512_power_full_drc

The density rules ran 590 KLayout rules with the density deck in 547 s, and failed one rule:

::

    FAIL  drc          3 of 4 items passed, 547 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
                 at (946.32, 635.04) in azimuthal_integrator

Every layer that the block draws passes its global density rule and its window rules. The global
densities of the 1.8 GDS, with those of the 1.7 GDS (run 25) beside them:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - 1.8
     - 1.7
     - Kit's bounds
   * - Activ
     - 36.77%
     - 36.79%
     - 35 to 55%
   * - GatPoly
     - 21.43%
     - 21.46%
     - at least 15%
   * - Metal1
     - 35.56%
     - 35.40%
     - 35 to 60%
   * - Metal2
     - 35.11%
     - 35.28%
     - 35 to 60%
   * - Metal3
     - 37.41%
     - 37.45%
     - 35 to 60%
   * - Metal4
     - 41.02%
     - 41.31%
     - 35 to 60%
   * - Metal5
     - 39.10%
     - 39.10%
     - 35 to 60%
   * - TopMetal1
     - 48.30%
     - 48.30%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25 to 70%, the chip's

Metal2 keeps 0.11 points over the minimum, against 0.28 in 1.7, and Metal1 0.56 points, against
0.40. The fill script puts 48,786 filler shapes (331,572 um2, 13.79% of the die) on Metal2 of 1.8,
where the wires leave room for them.

TM2.c fails at 0.00%, as on every earlier GDS: TopMetal2 belongs to the chip by the requirements,
and the block draws nothing on it. The rule now stands in ``signoff/pending`` under the density
configuration's name, and a second run with that row (``make bins512-power-density``, 442 s at
three cores) ended ``SIGNOFF PARTIAL`` with the drc check open on TM2.c alone.

The whole deck with the kit's extra rules ran 862 KLayout rules in 829 s at four cores and found
no marker: 0 items in each of its nine marker databases (front, back, wells and the six parts of
the extra rules). Its GDS and database items passed: no shape of the database missing from the
GDS, and no cell that differs.

So the 1.8 GDS meets the DRC without waiver, the extra rules included, and the density rules on
every layer that it draws. No fill or layout change was needed, and the layout checksums and the
mask list stand.

Make signoff (run 31)
---------------------

``make signoff`` on a clean clone of f874946 with an empty home built the nine levels in eight
chains (1,062 s), ran the nine sign-off runs four at a time with 1.8 first (3,567 s, memory in use
at 32.4 GB at its peak) and the two supply runs (180 s), 81 minutes in all. The 1.8 level took
2,878 s: its sign-off run 1,380 s, then its scripts one after another, the density rules 449 s
and the whole deck 981 s at three cores among them. The other levels took 1,132 to 1,340 s each.

::

    signoff  passed  SIGNOFF PASS azimuthal_integrator: 31 passed
    signoff  passed  SIGNOFF PASS azimuthal_integrator_eco: 32 passed
    signoff  open    SIGNOFF OPEN azimuthal_integrator_power (not signed off): 31 passed; open: goals
    signoff  open    SIGNOFF OPEN azimuthal_integrator_120 (not signed off): 31 passed; open: goals
    signoff  open    SIGNOFF OPEN azimuthal_integrator_compact (not signed off): 31 passed; open: goals
    signoff  open    SIGNOFF OPEN azimuthal_integrator_spares (not signed off): 31 passed; open: goals
    signoff  open    SIGNOFF OPEN azimuthal_integrator_metal (not signed off): 31 passed; open: goals
    signoff  open    SIGNOFF OPEN azimuthal_integrator_bins512 (not signed off): 30 passed; open: goals
    signoff  open    SIGNOFF OPEN azimuthal_integrator_bins512_power (not signed off): 31 passed; open: goals
    bins512-power-density passed      449 s
    bins512-power-full-drc passed      981 s
    supply 1.6: power_mw=97.054    supply 1.8: power_mw=73.812

Every project script passed on every level, and each goal left open is the power goal alone. In
the 1.8 level the density run gave the densities above to the hundredth and ended ``SIGNOFF
PARTIAL`` with TM2.c open, and the whole deck ran 862 rules with no marker. ``make
layout-rebuilt`` found all 27 checksums of 1.0 to 1.8 equal, and the supply figures equal those
of run 29.

The first ``make signoff`` of run 31, on d6c1650, failed the lock check on each of the three
levels that had ended (1.0 to 1.2), and was stopped: the specification's limits now hold a file
for a compact power release,
``signoff/azimuthal_integrator_compact_power.limits.toml``, which the project had no copy of. The
copy was added (f874946) and the run started again from a clean clone. CI (32 steps) then passed
on another clean clone of f874946 with an empty home in 16.5 minutes.

What failed or was not checked
------------------------------

- TM2.c (global TopMetal2 density at least 25%) fails on the block's GDS and is listed in
  ``signoff/pending``; the chip must meet it with its straps and fill over the block.
- Metal2's margin over the density minimum is 0.11 points. A change of the 1.8 route must be
  checked against it; the 1.8 level of ``make signoff`` now does so.
- The density rules and the whole deck ran on the GDS of 1.0 to 1.7 by hand, each in the runs of
  its release (1.7 in run 25); ``make signoff`` runs them on 1.8 alone.
- The stricter antenna deck was not run.
