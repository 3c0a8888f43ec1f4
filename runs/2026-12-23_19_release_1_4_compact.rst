Release 1.4: the compact derivative
===================================

Release 1.4 is release 1.2 in an outline of its own: the same netlist (the 1.1 sources,
synthesized with clock gating for 1.2, ``build/power/synth``), ports, clocks, port budgets, modes
and scan, at 65% starting utilization and 1.5:1 in place of 56%. Its pins, macro places, power
grid and abstract are new. The settings stand in ``flow/compact_settings.tcl`` and the
configuration in ``signoff/azimuthal_integrator_compact.toml``, which includes the
specification's ``signoff/azimuthal_integrator_compact.limits.toml`` and adds goals of 59.0 mW
and 5 mV of static drop on each rail. Unless a line says otherwise, the placement figures come
from the placement stage and the global-route probe (``flow/placed_route.tcl``, ``make probe``)
of the layout named, and the sign-off figures from the sign-off command in the compact
configuration.

Outline
-------

The floorplan stage of the first 1.4 netlist measured the scan netlist after the clock gates
were joined and fixed the core from it:

::

    scan replacement: 200 inferred clock gates merged into 36 with their enables
    outline: at 65% the netlist asks for 4830 sites by 409 rows, the frozen core has 4830 by 409
    outline: 22020 cells of 479602 um2 (scan netlist), macros 1848950 um2
    outline: core 2318.400 x 1546.020 um, utilization 64.97%, aspect 1.4996, die 2331.840 x 1561.140 um

The die is 3,640,329 um2, inside the specification's window of 3,620,000 to 3,675,000 um2, and
15.0% smaller than that of 1.0 to 1.3 (4,280,474 um2). The settings now fix 4,830 sites by 409
rows for every later netlist of the release.

Floorplans
----------

Beside the three lane pairs (3 x 685.49 um) the core leaves 262 um of width, and beside the two
rows of lane macros and the single-port macro 438.8 um of height. Every arrangement keeps the
lane pairs along the north edge, flush east, with the signal macros on top and the weight macros
below, and the dispatcher in the west column under the table pins. They differ in where the
single-port macro stands, and with it the statistics unit (about 120,000 um2 with its scan
flip-flops) and the register bank. The pin spans follow each arrangement. Density is cell
area over region area after placement. The probe routes globally before any tree, with the
capacities of the route stage. Slack is the placement stage's setup WNS at the slow corner
with ideal clocks, then the probe's on the global routes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Arrangement
     - Density: west column, lane band, 1P channel, south band
     - Overflow: probe, route stage
     - Setup at placement, probe (ns)
     - Probe wire (um)
   * - A
     - single-port macro flush south with 480 um east of it; statistics south-east, register
       bank south-west; gaps 20 and 60 um, lane channel 363 um, 1P channel 76.6 um
     - 36.2, 33.5, 32.1, 13.2
     - 0, 3
     - +0.770, +0.906
     - 2,141,429
   * - A0
     - as A, the macro centred under the 60 um gap (323 um east of it): statistics split
       around the macro
     - 32.0, 35.2, 34.0, 12.6
     - 0, \-
     - +1.296, +1.296
     - 2,189,832
   * - C
     - the macro flush south-west under lane 0 and the column, the merged word down a 60 um gap
       after lane 0, statistics and register bank in the south band east of the macro
     - 27.5, 36.7, 16.5, 16.7
     - 0, \-
     - +1.293, +1.293
     - 2,117,146
   * - A1
     - A with the 20 um gap closed to vertical routes and cells
     - 36.0, 33.7, 31.6, 13.3
     - 0, 7
     - +0.856, +0.807
     - 2,158,737
   * - E600
     - A1 with 600 um east of the macro
     - 34.9, 34.2, 28.7, 13.8
     - 2, 11
     - +0.840, +0.762
     - 2,154,694
   * - M98
     - A1 with a 98 um 1P channel and a 340 um lane channel
     - 37.5, 35.0, 29.4, 12.2
     - 0, 0
     - +1.229, +1.166
     - 2,158,476
   * - E600M98
     - M98 with 600 um east of the macro
     - 35.2, 36.3, 25.5, 12.9
     - 0, 0
     - +1.051, +1.058
     - 2,140,195
   * - B (release)
     - M98 with the table and control spans clear of the strip-end straps, pins moved off
       straps, and the scan fix below
     - 37.0, 35.3, 29.0, 12.2
     - 1, 0
     - +0.981, +1.135
     - 2,158,782

A, A0 and C are the three arrangements of the units outside the lane band. All three placed
with no overflow and with setup to spare, since the wires of this block are short against its
period (1.2 closed with +1.12 ns). A0 splits the statistics unit on both sides of the macro, and
C keeps it 600 to 1,500 um from the macro's read pins, which its placement stretched along the
south band. A keeps the statistics unit between the macro's east end and the profile pins and
was taken.

Routed, A overflowed 3 edges after the trees at the mouth of the 20 um gap between lanes 0 and
1, where the global router brought part of the merged word down to the macro's west pins:

::

    violation type: Vertical congestion
        srcs: ... net:u_merge._1063_ net:u_merge.merged_data\[7\]
        comment: capacity:11 usage:13 congestion:2
        bbox = (878.4000, 792.0000) - (885.6000, 799.2000) on Layer -

That gap has rows 10 um wide between the halos, so it is now closed to vertical routes on
Metal2 and Metal4 and to cells (A1). The merged word then comes down the 60 um gap, and the
overflow moved to the west end of the macro's 76.6 um channel (7 edges after the trees,
``Tightest area (1137.6, 360.0) (1166.4, 388.8) um: 110%``), where statistics cells of the
divider had spilled from the south-east corner. Moving the macro 120 um west to give the
statistics unit more room (E600) made it 11 edges. A 98 um channel with a 340 um lane channel
(M98) removed it before and after the trees. B is M98 with the pin changes below. Its probe
shows one edge over by one track at the south-east corner of the west column, beside the
strip-end straps (``capacity:11 usage:12``), and the route stage's global route after the trees
has none.

.. image:: ../doc/images/compact_placed.png
   :width: 600
   :alt: placed layout of release 1.4: dispatcher in the west column, lane logic in the band,
         statistics east of the single-port SRAM, register bank south-west

The picture is the placed layout B, drawn by ``make compact-place`` (``build/compact/layout/placed.png``,
from ``flow/picture.tcl``).

Pins
----

The pin order script (``flow/pin_order.tcl``) reads the 1.0 floorplan database, whose pins 1.2
keeps, and ranks the pins of each interface along their edge. Pins stacked at one place on
Metal2 and Metal4 share a rank. The 1.4 floorplan stage spreads the ranks evenly over the span of
each interface, each pin on its own layer:

::

    pins: pixel     west    36 pins in  30 places from 900 to 1060 um, 5.52 um apart, 0 moved off straps
    pins: table     north  132 pins in  92 places from 13 to 163 um, 1.65 um apart, 0 moved off straps
    pins: profile   east    67 pins in  62 places from 10 to 400 um, 6.39 um apart, 0 moved off straps
    pins: register  south   98 pins in  60 places from 20 to 820 um, 13.56 um apart, 5 moved off straps
    pins: control   south   22 pins in  15 places from 886 to 1020 um, 9.57 um apart, 0 moved off straps

In layout A, 13 pins on the north and south edges sat over a TopMetal1 strap, whose via stacks
block Metal2 and Metal4 at every rail (``reg_clk`` and ``reg_rst_n`` under the pair of the
closed gap, eight table pins under the pairs at the ends of the west column). The table and
control spans now start clear of those pairs, and the stage moves any other pin on those edges
to the nearest track 1 um clear of a strap, keeping the order.

Grid and drop
-------------

The straps are placed from the floorplan (``flow/straps.tcl``): each strip of rows between the
core edges and the macro halos gets a VDD and a VSS strap within 4 and 10 um of each end, or a
pair at its centre if it is narrower, and each net is filled in to at most 200 um between
straps. In layout A the grid generator dropped 7 of the 16 straps of each net without a message,
every second strap of a pair 4 um apart, and the drop rose to 3.57 mV on VDD and 4.07 mV on VSS,
with rails 190 to 220 um from the nearest strap of their net. A test of pairs 4 to 10 um apart
kept only those 6 um or more apart. The pairs now stand 6 um apart, and the grid stage stops if
a planned strap is missing from the built grid (a copy of the settings with pairs 4 um apart
fails it). With all 32 straps, layout A dropped 1.41 mV on VDD and 1.32 mV on VSS. The drop of
each rail of the release layout (``make compact-ir-worst``):

::

    VDD: worst drop 1.32 mV at (467.04, 850.50) um, FILLER_222_958; nearest VDD strap at x = 530.41 um (63.4 um away), next on the other side at 355.03 um
    VSS: worst drop 1.12 mV at (426.96, 846.72) um, FILLER_221_875; nearest VSS strap at x = 349.03 um (77.9 um away), next on the other side at 536.41 um

Both lie in the lane band just above lane 0's weight macro, where its read registers draw,
midway between two straps. The drop is 36% of 1.2's 3.65 mV and a quarter of the 5 mV share.

Scan
----

The first sign-off of layout B failed the crossings check:

::

    fail reset/core_rst_n: reg_rst_n to u_reg_reset.stage_n: stage 1 of 2 (u_reg_reset.stage_n) must feed
         one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, u_reg_reset.synced_n

Scan stitching orders the register clock's flip-flops first, and its run ended on the first
stage of the register reset's synchronizer, whose output then fed the lockup latch. The run now
ends on the flip-flop before it (``flow/scan_stitch.tcl``), and the floorplan check finds a chain
from a first stage into a lockup latch, after failing on the kept case
``tests/cases/floorplan_lockup_fault.def``. The 1.0, 1.2 and 1.3 placed DEF are unchanged by it.

Sign-off of layout B
--------------------

``signoff run signoff/azimuthal_integrator_compact.toml --record`` passed every check with the
goals met, and wrote the row of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.2 (run 16)
   * - Workload power
     - 58.01 mW: SRAMs 32.65, flip-flops 16.94, clock trees and gates 5.16, logic 3.26
     - 58.18 mW: 32.66, 16.91, 5.35, 3.27
   * - Setup, hold (worst over modes and corners)
     - +1.557 ns, +0.070 ns (fast corner)
     - +1.121 ns, +0.092 ns
   * - Static drop, VDD and VSS
     - 1.32 and 1.12 mV
     - 3.65 mV on the worst rail
   * - Mean register arrival of ``core_clk``, slow and fast
     - 2.291 and 0.931 ns, 9 to 13 levels, ``reg_clk`` 2.152 and 0.902 ns
     - 2.182 and 0.92 ns
   * - Skew, port skew, worst clock-pin slew
     - 0.183 ns, 0.105 ns, 127 ps
     - 0.296 ns, 0.155 ns, 128 ps
   * - Cells, cell area
     - 22,251 synthesized, 28,054 placed, 533,617 um2
     - 22,251 and 28,491, 538,801 um2
   * - Wire
     - 1,677,568 um
     - 1,686,236 um
   * - Die, routed utilization
     - 2,331.84 x 1,561.14 um (3,640,329 um2), 66.47%
     - 2,527.68 x 1,693.44 um (4,280,474 um2), 55.90% placed

The power is that of 1.2 within 0.3%, since the SRAMs and flip-flops draw 85% of it and the
netlist is the same. The wire is 0.5% shorter and the trees 0.20 mW lower: the lane band is
the same length, and the shorter west column and south band save only the routes that crossed
them. The mean register arrival is 0.11 ns later than in 1.2. Below its ``sg13g2_buf_16`` root
the core tree has an ``sg13g2_inv_2``, an ``sg13g2_inv_4`` and an ``sg13g2_buf_2`` in line
before the trunk's ``sg13g2_buf_16`` cells, where layout A had only ``sg13g2_buf_16`` cells and
a mean arrival of 1.73 ns. The cause was not looked into, since the port budgets count from the
mean arrival and every target is met.

Also run on layout B: the scan shift through the routed netlist's eight chains after it failed on
a copy with one inferred gate's test enable tied low (``make compact-scan-shift``), the routed
netlist proved equal to the 1.1 RTL with the clock gates as enables (``make compact-equiv-final``,
EQUIVALENT), the floorplan and scan check (``make compact-check-floorplan``) and the flow's kept
faults (``make compact-flow-faults``: a table interface over two edges, a span too short for its
pins, straps 4 um apart).

Loop, SRAM reads and views
--------------------------

From the 1.4 views' database and parasitics (``make loop-slack``, ``make path-classes``):

::

    slow   loop worst   2.496     block worst  1.557
    fast   loop worst   6.596     block worst  3.833
    macro                                            slack    launch   capture
    g_lane[0].u_lane.u_weight_sram.u_macro           1.644     1.880     2.140   (worst read, slow)
    u_merge.u_merged_sram.u_macro                    1.849     1.850     2.160
    hold at the fast corner: sram_write 369 endpoints within 0.3 ns, worst +0.070 at u_merge.u_merged_sram.u_macro/A_DIN[43]

No setup endpoint lies within 0.3 ns of failing. ``make views`` built every view of 1.4 and
passed each of its checks. The timing models of both modes agree with the routed block within
8 ps at every port (largest kinder difference +0.008 ns, shift mode, fast corner,
``core_rst_n``), and the worst model slack of a functional port group is +2.548 ns for setup
(``s_tab_*``, slow) and +0.107 ns for hold (``s_tab_*``, fast).

Timing models of every release
------------------------------

The 1.3 models had read up to 0.110 ns more setup slack than the routed block on 19 scan ports
and 0.020 ns more on ``m_prof_tdata[4]``. The cause was the comparison
(``scripts/liberty_budgets.py``), which read each output arc at the budget's bare 20 fF, where a
chip's timer adds the pin's own capacitance that the model gives (the block's wire to the pin,
longest on the scan ports), and each input constraint without the budget driver's delay into the
pin. It now reads them as a chip's timer does, covers the shift mode with a model of its own per
corner, and fails at any port where model and block differ by more than 20 ps either way. It is
seen to fail on a copy of the slow model whose setup arc at ``s_pix_tvalid`` asks 30 ps less
than the block needs:

::

    func slow_1p08V_125C: s_pix_tvalid setup: model +4.235 ns, routed +4.202 ns, difference +0.034 ns, kinder than the routed block

The view recipe was wrong in one place: the models were written with the inputs of a gate that
carry one signal timed together, where sign-off times each input on its own, so an
``sg13g2_a22oi_1`` behind ``m_prof_tready`` read 0.034 ns faster and the 1.3 models asked 46 ps
(slow) and 29 ps (typical) more hold there than the block needs, and the 1.1 slow model 24 ps more
at ``s_axil_wvalid``. The models are now written with each input timed on its own. The models of
1.0 to 1.3 were rebuilt, changed only there, and agree within 11 ps at every port with a budget.

Decks
-----

The density rules (``signoff/azimuthal_integrator_density.toml -D layout=build/compact/layout``)
first failed Metal1 on the 1.4 GDS, since the macros, which count as empty, cover 51% of its die
against 43% of the 1.0 die:

::

    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    Metal1     Density % = 34.72%  [Min = 35.00%,  Max = 60.00%]

The large Metal1 fill squares of 1.4 now stand at a 4.7 um pitch in place of 5.2 um (Metal1 fill
from 6.26 to 8.01% of the die), and every layer that the block draws passes. Only the chip's
TopMetal2 rule fails, as for 1.0 to 1.3:

::

    Activ      Density % = 36.00%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 36.47%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 35.50%  [Min = 35.00%,  Max = 60.00%]
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Sign-off of the five levels (run 20)
------------------------------------

``make signoff`` on a clean clone of commit d088bea, with ``build`` linked to an empty folder and
the machine otherwise idle but for the whole DRC deck on the 1.4 GDS (four cores) during the
first minutes:

::

    chains       4 side by side in 756 s
    signoff      passed      937 s  SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels
    signoff      passed      964 s  SIGNOFF PASS azimuthal_integrator_eco: 32 passed; not applicable: rebuilt, levels
    signoff      passed     1022 s  SIGNOFF PASS azimuthal_integrator_power: 32 passed; not applicable: rebuilt, levels
    signoff      passed      940 s  SIGNOFF PASS azimuthal_integrator_120: 32 passed; not applicable: rebuilt, levels
    signoff      passed      948 s  SIGNOFF PASS azimuthal_integrator_compact: 32 passed; not applicable: rebuilt, levels
    loop-slack   passed        2 s  slow loop worst 2.496; slow block worst 1.557; fast loop worst 6.596; fast block worst 3.833
    == make signoff: the five levels took 1033 s side by side
    make signoff: 4, 5, 6, 7 and 7 passed, 0 open, 0 failed (1.0 to 1.4)

It took 1,801 s in all. Every level was held to its recorded figures, and every project script
passed: loop slack on each level, scan shift, four-state, equivalence of the 1.1 to 1.4 routed
netlists, path classes of 1.3 and 1.4, the drop report of 1.4 and the LEF comparisons of 1.2 and
1.3. The 1.0, 1.1 and 1.2 DEF and GDS equal those of run 16 byte for byte, the 1.3 DEF and GDS
those of run 18, and the 1.4 DEF and GDS those of run 19. The timing models of every release were
rebuilt and agree with the routed block within 11 ps at every port, corner and mode (1.0 and 1.1:
3 ps, 1.2: 11 ps, 1.3: 6 ps, 1.4: 8 ps). The whole DRC deck with the kit's extra rules passed on
the 1.4 GDS (744 s, ``signoff/azimuthal_integrator_full_drc.toml -D layout=build/compact/layout``).

The release run of the compact configuration on the same clone
(``signoff run signoff/azimuthal_integrator_compact.toml --release -j 8``) ended with
``SIGNOFF PASS azimuthal_integrator_compact: 32 passed`` and nothing open, in 496 s.
CI (``.ci/run``, 18 steps with the 1.4 flow through the probe, its equivalence and early check)
passed on a clean clone of commit 1add591 with an empty home in 272 s.

Not checked
-----------

- The drop is taken with every TopMetal1 strap as an ideal source, as in 1.0 to 1.3, so the drop
  along a strap between the chip's TopMetal2 crossings is not in it.
- Only layouts A and B went through the whole sign-off, A once with the straps that the grid
  generator had dropped and once with all of them. The other layouts were judged at placement
  and global route, and A1, E600, M98 and E600M98 also at the route stage's global and detailed
  route.
