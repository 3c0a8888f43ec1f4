The kit's whole DRC deck
========================

The sign-off configuration leaves the kit's extra DRC rules out, as a release does above 10,000
cells, so no run had read them on this GDS. They were run once on the signed-off layout of
run 4 (layout of commit eb0c66a, rebuilt from commit c63f51d, whose layout inputs are the same)
with a configuration of its own, ``signoff/azimuthal_integrator_full_drc.toml``. It includes the
same limits and files and sets ``extra_rules = true``.

::

    signoff run signoff/azimuthal_integrator_full_drc.toml --only drc -j 1 --out build/signoff-full-drc

    PASS  drc          3 of 3 items passed, 3032 s
    figures: drc_violations=0

The deck ran 862 KLayout rules in four parts. The extra rules run on one core and took most of
the time.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
     - Markers
   * - wells (nwell, nbulay)
     - 122
     - 0
   * - extra rules (maximal rule set, 292 rules)
     - 2,364
     - 0
   * - front end (activ, cont, gatpoly, latch-up and others)
     - 198
     - 0
   * - back end (metals and vias)
     - 190
     - 0

The GDS held the database's wires and cells exactly (``gds/wires`` and ``gds/cells``). Nothing
needed a fix or a waiver.

Not checked: the density rules (the block has no metal fill, and ``density`` stays off), and
the inside of the SRAM macros, which the deck reads as the kit's black boxes.
