Release 1.5: spare cells for metal-only fixes
=============================================

Release 1.5 is the base of release 1.4 that the chip takes: the 1.4 netlist (the 1.2 synthesis),
outline, pins, pin order, macro places and strap plan, with islands of spare cells in the base
layers. The settings stand in ``flow/spares_settings.tcl``, which starts from
``flow/compact_settings.tcl``, and the configuration in ``signoff/azimuthal_integrator_spares.toml``,
which includes the specification's ``signoff/azimuthal_integrator_compact.limits.toml`` and keeps
the goals of 1.4 (59.0 mW, 5 mV). Sign-off figures come from the sign-off command in that
configuration, placement figures from the placement stage and the global-route probe.

Spare plan
----------

The spare stage (``flow/spares.tcl``, with ``scripts/spare_plan.py``) runs inside the placement
stage, after global placement and before the chains are stitched and the design repaired. It
takes the centres of the logic cells and pins, leaves out the cells that global placement left
over a macro or a whole blockage, and places islands for coverage first, then by region, then
moves each to the free place nearby with the fewest cells under it. The count was set from the
plan's own figures at global placement:

.. list-table::
   :header-rows: 1

   * - Islands
     - Largest distance from a logic cell to an island centre at global placement (um)
     - Cell area of the spares
   * - 36
     - 194
     - 2.0%
   * - 44
     - 177
     - 2.5%
   * - 48 (release)
     - 163, and 175 with the pins counted
     - 2.7%
   * - 56
     - 155
     - 3.2%

The distances were taken on the first island of 267 um2, whose area column is scaled to the
release's 314 um2.

The first islands (two flip-flops, three ties, 11 gates) were widened after the plan's review
(design review K5 to K13): a second multiplexer and a three-input NAND for the hold of a fix
register on the ungated tree, a fourth and fifth tie so that each tie keeps a load or more for a
fix, an antenna diode, and two islands on ``reg_clk`` in place of one. The pins were added to the
cells that the plan covers, since the port buffers placed after the stage lay up to 340 um from an
island at the north end of the west column. An island at the band's west end put one global-route
edge over capacity at the corner of lane 0's lower macro, so no island stands within 60 um of it.

::

    spare plan: 24858 logic cells, 303 of them over a macro or a blocked box
    spare plan: 48 islands for coverage, largest distance 174.7 um (aim 150 um, at most 48 islands)
    spare plan: region band: 12018 logic cells, 21 islands (at least 14)
    spares: 48 islands, 1008 cells, islands 2, 3 on reg_clk, plan in build/spares/layout/spare_plan.tsv
    scan chains: 5145 flops in 8 chains, 1 lockup latches

The first layouts put each spare flip-flop's reset pin on its clock's reset net, the net that
the synchronizer reaches through the scan bypass. The hand-off views of that layout then failed
the model comparison: in shift mode the models of ``core_rst_n`` and ``reg_rst_n`` read 0.17 to
0.51 ns more pessimistic than the routed block (``liberty_budgets.txt``, 9 faults). The design's
own flip-flops reset through D with their reset pin tied high, and a spare on the reset net
would clear a cycle ahead of the register that it stands for (design review K8), so the reset
pin now takes a tie high of the island, and the models agree within 14 ps (run 22).

The spare check (``scripts/check_spares.py``, ``make spares-check``) failed first on a copy of
the routed DEF with one tie cut::

    SPARE CHECK FAILED: spare_00_inv_2_1 pin A is on no net, the plan ties it to spare_00_tiehi_0_L_HI

It failed next on the routed layout itself, since repair had put inverter pairs into scan links,
which the chain trace did not pass. With those traced it passes on the release:

::

    distance from a logic cell to the nearest spare, um (27135 logic cells, flip-flops: core_clk 4978, reg_clk 71)
      kind                  largest      99%    limit  farthest cell
      inv_2                   282.4    164.5    300.0  load_slew6417
      tiehi                   296.3    165.0    300.0  load_slew6451
      flip-flop core_clk      313.8    214.0    320.0  u_merge.wait_count\[21\]$_SDFFE_PP0P_
      flip-flop reg_clk       221.6    218.3    250.0  u_register_bank.read_word\[4\]$_DFFE_PP_
    scan chains: 0 644, 1 643, 2 643, 3 643, 4 643, 5 643, 6 643, 7 643
    spare check: 48 islands, 1008 spares, 0 faults

The largest distances are set by repair buffers in the gap before lane 2, where no island may
stand, and by merge flip-flops at the south edge.

Core tree
---------

Below the ``sg13g2_buf_16`` root of 1.4's core tree stood an ``sg13g2_inv_2``, an ``sg13g2_inv_4``
and an ``sg13g2_buf_2`` in line, each with one load. They buffer the 1.4 mm wire from the south
``core_clk`` pin east along the single-port SRAM's channel and up the 60 um gap to the tree's
first branch. The closed gap above the pin blocks the straight way north. The tree builder's log
names no reason (it reports only the sinks, levels and latency), and its options show that it
buffers long clock wires on its own, picking each cell by load from every buffer and inverter of
the library, so the single-load trunk got the smallest cells. In 1.4's first layout (A) the gap
was open, the trunk went straight up, and its cells were ``sg13g2_buf_16``.

Three attempts, each on another cause, were judged by sign-off's clocks and power checks on the
layout named (S1: the first spare plan; S2: with the keep-out at the band's west end; S4: the
release's islands):

.. list-table::
   :header-rows: 1

   * - Layout, tree
     - Mean arrival, slow (ns)
     - Skew, port skew (ns)
     - Clock power, total (mW)
   * - 1.4 release, 1.4 tree
     - 2.291
     - 0.183, 0.105
     - 5.16, 58.01
   * - 1.4 placement without spares, cells above the leaves named (buf_4, buf_8, buf_16)
     - 1.819
     - 0.238, 0.087
     - 6.00, 58.82
   * - S1, cells named (attempt 1: the trunk's cells)
     - 1.845
     - 0.252, 0.125
     - 5.57, 58.85
   * - S1, cells named, skew bound 0.10 ns
     - 1.845
     - 0.252, 0.125
     - 5.57, 58.85
   * - S1, cells named, leaf slew 0.15 ns (attempt 2: the leaves)
     - 1.830
     - 0.238, 0.109
     - 6.12, 59.44
   * - S1, cells named, macro lead 0.3 ns (attempt 3: the lead of the macro clocks)
     - 1.877
     - 0.253, 0.124
     - 5.81, 59.19
   * - S2, cells named
     - 2.122
     - 0.212, 0.118
     - 5.53, 58.79
   * - S2, buf_8 and buf_16 named
     - 2.251
     - 0.383, 0.237
     - 5.72, 59.03
   * - S2, buf_16 named
     - 2.046
     - 0.450, 0.227
     - 6.65, 60.06
   * - S4, cells named
     - 2.380
     - 0.223, 0.120
     - 6.01, 59.34
   * - S4, 1.4 tree (release)
     - 1.853
     - 0.323, 0.150
     - 5.68, 58.95

Naming the cells took the weak cells out of the trunk and reached 1.82 to 1.85 ns on two
placements, but on the others the builder built trees of 2.05 to 2.38 ns with more clock power,
and no attempt met the mean of 1.8 ns with the skew and port skew of 1.4. The release's tree, built
with the settings of 1.4, reaches 1.853 ns with 0.323 ns of skew and 0.150 ns of port skew (the
first stage of the core reset synchronizer, a port register in shift mode), within the
specification's limits of 0.3 and 1.2 ns but above 1.4's. The limit is the tree
builder's topology from a pin on the south edge around the lower macro row: its first branches
wander (the median register of S1 is reached through branches at x 1,622, 1,132 and 623 um
before it turns back to 961 um), and the whole tree is balanced to its latest, gated branch. An
own trunk through the closed gap was not built. With the cells named the release drew
59.34 mW against its 59.0 mW goal, so it keeps the 1.4 tree settings.

Dry run of a metal-only change
------------------------------

``make metal-eco metal-eco-signoff`` put the inverters of island 35 in series into a net of the
lane band, on a copy of the routed database. In run 22, on the release's layout:

::

    metal change: island 35, net g_lane\[1\].u_lane._0199_ to rebuffer3051/A, 7.389 ns of setup slack before
    slack through the change, setup slow  7.772 ns
    slack through the change, hold fast   0.100 ns
    router violations    0
    antenna violations   0
    nets rerouted        5
    wire added           -9.3 um

The new nets took 18.1 um, and the moved net and the island's two tie nets 27.4 um less.
Sign-off's frozen check with ``base_layers`` kept and ``TopVia1`` and ``TopMetal1`` held found no
change (cells added, removed, resized and moved 0, nets rerouted 6), and its equivalence passed.
The layers list of the frozen table names the layers held, so the first configuration, which
listed the layers that a fix may change, failed on the new vias of Metal1 to Metal4. An earlier
layout's dry run (net ``net8018``, +8.193 ns) passed the same checks.

Sign-off
--------

The release's layout was signed off in the 1.5 configuration with its figures recorded
(``signoff run signoff/azimuthal_integrator_spares.toml --record``): SIGNOFF PASS, 31 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
   * - Workload power (goal 59.0 mW)
     - 58.95 mW: SRAMs 32.65, flip-flops 17.36, clock trees and gates 5.68, logic 3.26
     - 58.01 mW: 32.65, 16.94, 5.16, 3.26
   * - Setup, hold
     - +1.508 ns, +0.081 ns
     - +1.557 ns, +0.070 ns
   * - Static drop (goal 5 mV)
     - 1.31 mV
     - 1.32 mV
   * - Mean ``core_clk`` register arrival, slow and fast
     - 1.853 ns, 0.824 ns
     - 2.291 ns, 0.93 ns
   * - Skew, port skew
     - 0.323 ns, 0.150 ns
     - 0.183 ns, 0.105 ns
   * - Cells, cell area
     - 29,178, 551,518 um2 (66.97% routed)
     - 28,054, 533,617 um2 (66.47%)
   * - Loop slack, slow and fast
     - 2.642 ns, 6.658 ns
     - 2.496 ns, 6.596 ns
   * - SRAM reads, setup slow and hold fast
     - +1.613 ns or more, +2.297 ns or more
     - +1.644 ns or more, +2.300 ns or more
   * - Timing models against the routed block, both modes
     - within 14 ps
     - within 8 ps
   * - Abstract against 1.4
     - outline, obstructions and pin shapes equal, 138 pins' antenna figures differ
     - \-

The spares cost 0.94 mW against 1.4, the same netlist with the same tree settings and no spares:
0.42 mW in the 96 spare flip-flops, which see every clock edge, and 0.52 mW in the tree that
reaches them. The block keeps 0.045 mW under its goal. A clock gate for each island's pair, with
its enable tied low, would save most of it, but was not taken, since a spare flip-flop behind a
gate that never opens stays untested in capture and needs a metal change to its gate as well. The
global route of the route stage is one edge over capacity at the corner of lane 0's lower macro
by the west column, as 1.4's probe was, and detailed routing ends with no violation.

Run 22 is ``make signoff`` on a clean clone of b2558e9, with the record above in
``runs/signoff.csv``. The chains built in 857 s, and the six sign-off runs on two cores each took
1,937 s, 47 minutes in all. 1.0, 1.2, 1.3, 1.4 and 1.5 gave SIGNOFF PASS (31, 32, 32, 32 and 32
checks, each held to the record) with every script passing. The 1.1 run was killed by the kernel
for memory (``no verdict (exit -9)``), since the density and DRC decks of the 1.5 GDS had been
started beside the six runs on the 48 GB machine. It was run again alone on the same build and
passed with its scripts (32 checks, 27 minutes on two cores beside CI). The 1.0 to 1.4 DEF and
GDS equal those of runs 16, 18 and 20 byte for byte, and the 1.5 ones equal this record's.

::

    spares-check passed        5 s
    lef-compare  passed        0 s
    metal-eco-signoff passed       47 s
    make signoff: 10 passed, 0 open, 0 failed

The release run of the 1.5 configuration (``signoff run signoff/azimuthal_integrator_spares.toml
--release -j 8``) on that build passed with nothing open in 639 s. The kit's density rules on the
1.5 GDS pass on every layer that the block draws (Activ 36.15%, GatPoly 22.36%, Metal1 36.40%,
Metal5 35.27%, TopMetal1 49.10%) and fail only TM2.c, TopMetal2 being the chip's, as for 1.4.
The whole DRC deck with the kit's extra rules found nothing in the 1.5 GDS (920 s on one core
for the extra rules).

CI (``.ci/run``, 21 steps) passed on a clean clone of 9ed74c3, which adds only the picture
target and tool notes to b2558e9, with an empty home in 446 s, and again on f21ebe3, with the
views' spare list, in 415 s.

Not checked: a long fix wire through the antenna diode, a change of the size of the frame number
change mapped onto two islands, and the distance to a second island.
