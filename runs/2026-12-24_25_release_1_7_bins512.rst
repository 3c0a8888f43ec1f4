Release 1.7: the 512-bin derivative
===================================

Release 1.7 is the function of release 1.6 at 512 bins (64 radial by 8 sectors) on the kit's
512-word memories, six ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and one
``RM_IHPSG13_1P_512x64_c2_bm_bist``, in an outline of its own. Its sources are those of 1.6 with
the new wrappers of ``bins512/files/`` and the patches of ``bins512/``, which ``make
bins512-source`` applies to a copy in ``build/bins512/source``. The configuration
``signoff/azimuthal_integrator_bins512.toml`` includes only the specification's
``signoff/azimuthal_integrator_bins512.limits.toml``. Sign-off figures come from the recorded
run of that configuration (run 25). It ends SIGNOFF OPEN: every check passes but the power goal,
which stands in ``signoff/pending``.

Sources
-------

The RTL patch carries the bin width as one parameter, ``BIN_BITS = 9``, from the top to the
dispatcher, the lanes, the merge and the statistics unit. A record with a base bin of 512 or more
is invalid, and so is one with the radial or diagonal flag at radial bin 63. The merge and the
clear sweep take 512 words, the statistics unit 64 radial bins, and ``m_prof_tlast`` marks the
64th beat. ``ID`` reads 0x415A_3501. No other RTL change was made, since no path class failed at
placement. Synthesized with the settings of 1.2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells 1.7
     - Cell area 1.7, um2
     - Cells 1.6, same settings
   * - dispatcher
     - 2,051
     - 43,606.5
     - 2,071
   * - each lane
     - 4,105 to 4,112
     - 76,163 to 76,260
     - 4,138 to 4,158
   * - merge
     - 1,460
     - 29,991.0
     - 1,480
   * - statistics
     - 5,961
     - 101,483.3
     - 6,023
   * - register bank
     - 234
     - 5,024.4
     - 232
   * - total
     - 22,060
     - 409,141.9
     - 22,279

Outline
-------

The floorplan stage measured the first derivative netlist at 475,498 um2 of scan cells. With
1,054,003 um2 of macros at 65% and 1.5:1 that asks for 3,915 sites by 332 rows, a core of
1,879.20 x 1,254.96 um and a die of 1,892.64 x 1,270.08 um (2,403,804 um2, goal 2,355,000 to
2,440,000). ``flow/bins512_settings.tcl`` fixes it.

Floorplan
---------

Three lane sandwiches side by side need 2,056 um, so only two fit along the north edge. Each
arrangement keeps lanes 0 and 1 there, with a west column of 200 um for the dispatcher under the
table pins and beside the pixel pins, and differs in where lane 2 and the single-port macro go:

- a: lane 2's two macros side by side under the north pair with their pins down, facing the
  single-port macro across a merged channel along the south edge;
- b: lane 2 as a third sandwich in the south-west, and the single-port macro south-east with its
  pins up, under the merge and the statistics unit, which reach the east edge;
- c: every lane's macros side by side, lane 0 over lane 1 across a shared channel, and lane 2
  facing the single-port macro as in a.

Each was placed and globally routed before any tree (``make bins512-trials``), with the route
stage's capacities. The spare plan of 1.5 put islands over each other near the 10 um gap between
the lane 1 and lane 2 rows of c at reaches of 150 and 170 um, so c was placed without spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - a
     - b
     - c
   * - Global route overflow (edges)
     - 36 (Metal2 11, Metal4 25)
     - 0
     - 33 (Metal2 16, Metal4 17)
   * - Setup WNS at placement, ns
     - +1.613
     - +1.376
     - +1.166
   * - Setup WNS on the global routes, ns
     - +1.565
     - +1.365
     - +1.455
   * - Wire on the global routes, um
     - 2,133,570
     - 2,225,748
     - 2,150,854
   * - Density: west column
     - 49.7%
     - 44.4%
     - 47.2%
   * - Density: north lane channel
     - 54.8%
     - 58.2%
     - 50.7%
   * - Density: lane 2 or merged channel
     - 42.0% (merged)
     - 52.5% (lane 2), 42.9% (merge and statistics)
     - 40.2% (merged)
   * - Density: south-west or register band
     - 16.5%
     - 28.8%
     - 20.1%
   * - Density: east column
     - 29.6%
     - 2.4%
     - 30.6%

In a and c the routes from the lanes down to the merge and from the dispatcher to lane 2 have
only the west and east columns to cross the four macro rows, and both overflowed on the vertical
layers. In b the lane 2 channel opens east into the merge region and west into the dispatcher's
column, and no class of path failed. The release takes b.

Closure of b at the route stage
-------------------------------

The probe of b had no overflow before the trees, but the route stage's global route, with the
trees and repair buffers, did. Each step below was judged at that global route, from the
congestion report's places.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (edges)
     - Where
     - Setup after routing, ns
   * - b, 20 um gap between lanes 0 and 1
     - 76
     - the gap, on Metal2, where lane 0's reads and clears go down to the merge
     - +1.488
   * - gap 60 um
     - 126
     - the gap's west half, beside the strap pairs at its ends
     - +1.699
   * - gap 120 um
     - 4
     - corners of the weight macros where routes turn into the channel
     - +1.739
   * - cells at half in the 40 um beside those corners
     - 2
     - one gcell at lane 0's weight macro, where its data bits 29 to 31 come out
     - +2.035
   * - that corner at 30%
     - 2
     - the same gcell
     - +1.706
   * - west column 190 um, gap 130 um
     - \-
     - the spare plan put islands over each other at (141.1, 612.4) um
     - \-
   * - release: registers and controls moved to the floorplan check's spans
     - 0
     - \-
     - +1.624

About 115 routes cross the weight row between lanes 0 and 1, and the strap pairs at the ends of
the gap take a quarter of its vertical tracks, so widening the gap alone overflowed the 60 um
gap more than the 20 um one. The floorplan check then failed the register pins of 910 to 1,500
um (not in the west half of the south edge) and the controls (not in its centre third). The
registers now stand under the west column (20 to 175 um) and the controls in the gap between
lane 2 and the single-port macro (905 to 1,020 um), and with the register bank in the south-west
the last two edges went. The 60 um band under the single-port macro, kept for the register bank,
now holds 0.2% of cells. The probe of the release placement gives no overflow, +1.650 ns on the
global routes and 2,138,142 um of wire.

Trees
-----

The tree settings, clock gating and repair are those of 1.4 and 1.5.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - 1.7 (run 25)
     - 1.5 (run 22)
   * - ``core_clk`` tree levels
     - 10
     - 10
   * - ``reg_clk`` tree levels
     - 4
     - 5
   * - Tree buffers and inverters
     - 1,000
     - 1,035
   * - Mean register arrival, ns
     - 1.717
     - 1.853
   * - Skew, ns
     - 0.182
     - 0.323
   * - Port skew, ns
     - 0.064
     - 0.150

The smaller die shortens the trunk from the south pin, and the tree meets the 1.8 ns target that
1.4 to 1.6 missed.

Timing
------

Setup is +1.587 ns at the slow corner and hold +0.095 ns at the fast corner. The accumulate loops keep 2.437 ns (lane 2) at the slow corner and 6.635 ns at the
fast corner. Every SRAM read path keeps 2.401 ns or more of setup and 1.946 ns of hold, against
1.613 ns in 1.5, because the 512-word macros answer about 0.85 ns sooner.

.. list-table::
   :header-rows: 1

   * - Macro
     - Setup slow, ns
     - Launch, capture, ns
     - Hold fast, ns
   * - lane 0 signal, weight
     - 2.601, 2.502
     - 1.210, 1.670 and 1.600
     - 1.991, 1.986
   * - lane 1 signal, weight
     - 2.493, 2.572
     - 1.280, 1.640 and 1.580
     - 2.020, 2.003
   * - lane 2 signal, weight
     - 2.401, 2.419
     - 1.280, 1.570 and 1.590
     - 2.028, 2.022
   * - merged
     - 2.810
     - 1.180, 1.640
     - 1.946

Power
-----

The workload gives 63.264 mW against the goal of 59.0 mW, and the goal is open. The bench runs
the same two frames as 1.6's, but the run is 50,450 cycles against 67,020: the statistics of the
last frame take 64 radial bins in place of 128, and the merge waits less. The run takes
30,994 nJ against 38,361 nJ in 1.6, 19% less, over 25% less time.

.. list-table::
   :header-rows: 1

   * - Group, mW
     - 1.6 (run 23)
     - 1.7 expected
     - 1.7 (run 25)
   * - Lane SRAMs
     - 31.20
     - 30.30
     - 35.07
   * - Merged SRAM
     - 1.44
     - 0.70
     - 0.75
   * - Flip-flops
     - 17.36
     - 17.36
     - 18.60
   * - Clock trees and gates
     - 5.68
     - 5.68
     - 4.99
   * - Logic
     - 3.26
     - 4.33
     - 3.85
   * - Total
     - 58.95
     - 58.37
     - 63.26

The expectation, derived in the specification's section Power of the derivative, scales the
groups that follow the workload's activity by 67,020 / 50,450 and the memories' access energy
by the Liberty. The lane SRAMs draw 4.8 mW more than it: their enables are high for 84% of the
run against 67% in 1.6, and the sign-off's power takes a port's enable pins as independent, so it
counts each access at the square of that duty, which grows faster than the duty.

``make sram-power`` counts the memories' access power again from the run's activity, with the
pins that share a net taken as one. The analysis's way of counting reproduces its SRAM group
within 1.4%. With the shared nets the lane and merged SRAMs draw 41.615 mW in 1.7 against the
analysis's 35.328 mW, and 46.534 mW against 32.268 mW in 1.6 (run 23's activity), so the block's
power lies about 6.3 mW over the sign-off figure in 1.7 and 14.3 mW over it in 1.6:

::

    clock-pin access power, each pin an independent variable: 35.328 mW
    clock-pin access power, pins on one net one variable: 41.615 mW (+6.287 mW, +17.8 %)
    sign-off SRAM group from build/signoff/azimuthal_integrator_bins512/power_breakdown.txt: 35.821 mW for 7 macros

Three layouts were measured: the first layout of b (63.332 mW), the release (63.264 mW) and the
release with the setup slack beyond 0.5 ns given to smaller cells (63.239 mW, not taken, as in
1.2). The groups that a layout can move, the clock trees and the logic, draw 8.7 mW together.
The rest would need an RTL change, which the derivative allows only for a path that cannot
close, or another workload.

Drop and spares
---------------

Static drop is 1.70 mV on VDD and 1.51 mV on VSS, within the 5 mV share. The worst points lie in
the north lane channel, 64 and 82 um from their nearest straps.

49 islands of 21 cells (1,029 spares) stand in every region with logic: 11 in the west column,
16 in the north lane channel, 6 in the lane 2 channel, 12 in the merge and statistics region, 1
in the east column and 3 outside those regions, beside the single-port macro. Two islands by the register bank are on ``reg_clk``.
The spare check's largest distances are 296.8 um to a spare gate, 332.4 um from a ``core_clk``
flip-flop and 831.7 um from a ``reg_clk`` one: the reset synchronizer of ``reg_clk`` stands by
the control pins, 830 um from the register bank. The check's limits are 300, 340 and 840 um.

Fill and density
----------------

With the fill of 1.4 (large Metal1 squares at 4.7 um), the kit's density rules on the 1.7 GDS
failed Metal1 and Metal5. The memories cover 44% of this die against 51% of 1.4's, and the
logic's own Metal1 is sparser than theirs:

::

    Metal1     Density % = 34.36%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 33.86%  [Min = 35.00%,  Max = 60.00%]

The derivative's fill squares now stand at the 0.6 um fill spacing of the kit's rules: the large
and small Metal1 squares at 4.6 and 2.2 um, and the Metal5 squares at 4.6 um. The fill of 1.0 to
1.6 is unchanged. The density rules then pass on every layer that the block draws (Activ
36.79%, GatPoly 21.46%, Metal1 35.40%, Metal2 35.28%, Metal3 37.45%, Metal4 41.31%, Metal5
39.10%, TopMetal1 48.30%). TM2.c fails at 0%, as before, since TopMetal2 is the chip's. The
sign-off's DRC and LVS pass with the new fill, and the whole deck with the kit's extra rules is
clean on the 1.7 GDS (812 s).

Verification
------------

The bench runs every run of 1.6 on 512-bin cases, with the directed edges of the derivative, a
table written for the 1,024-bin block, the fullest bin, and ``ID`` compared with the typed
0x415A_3501. Throughput is 2.9846 contributions a cycle and the holdoff 505 cycles. Coverage is
99.70% of lines and 99.35% of branches. Mutants: 29 of 30 and 20 of 20; the survivor holds the
single-port memory's read enable high, which no output can see because the merge and the
statistics unit never use the memory in the same cycle. 13 planted faults are each caught by
their named run. The routed netlist is equivalent to the RTL, and the scan shift passes through
the eight chains.

Eight levels from a clean checkout (run 26)
-------------------------------------------

On a clean clone of 116d530 with an empty home, ``make signoff`` built 25 targets in seven chains
side by side in 1,038 s, then ran the eight sign-off runs four at a time on three cores each in
2,857 s, 65 minutes in all. Memory in use peaked at 37.1 GB. CI ran beside the first four runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Sign-off run, s
     - Project scripts
   * - 1.0
     - SIGNOFF PASS, 31 checks
     - 1,422
     - 4 passed
   * - 1.1
     - SIGNOFF PASS, 32 checks
     - 1,477
     - 5 passed
   * - 1.2
     - SIGNOFF PASS, 32 checks
     - 1,473
     - 6 passed
   * - 1.3
     - SIGNOFF PASS, 32 checks
     - 1,474
     - 7 passed
   * - 1.4
     - SIGNOFF PASS, 32 checks
     - 1,176
     - 7 passed
   * - 1.5
     - SIGNOFF PASS, 32 checks
     - 1,210
     - 10 passed
   * - 1.6
     - SIGNOFF PASS, 32 checks
     - 1,271
     - 11 passed
   * - 1.7
     - SIGNOFF OPEN, 30 checks passed, goals open
     - 1,228
     - 8 passed

::

    signoff      open       1228 s  SIGNOFF OPEN azimuthal_integrator_bins512 (not signed off): 30 passed; open: goals; ...
    loop-slack-1.7 passed        3 s  slow loop worst 2.437; slow block worst 1.586; fast loop worst 6.635; fast block worst 3.792
    signoff items not passed:
      goals:power_mw: fail, 63.264 (at most 59)
    sign-off levels: 8 in 2857 s, 4 at a time; memory in use peaked at 37.1 GB at 860 s

Each level was held to its recorded figures. ``make layout-rebuilt`` then found the 21 checksums
of the routed DEF, netlist and GDS of 1.0 to 1.6 equal, and ``make layout-checksums`` added those
of 1.7, whose layout equals the working tree's byte for byte. The release run
(``signoff run signoff/azimuthal_integrator_bins512.toml --release``), which allows no pending
row, passed 30 checks in 546 s, the faults (13 of 13) and the record (19 of 19) among them, and
ended SIGNOFF FAIL on the goals alone:

::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 63.264 (at most 59) [open: 63.26 mW against 59.0: ...]
    PASS  faults       13 of 13 items passed, 136 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL azimuthal_integrator_bins512 (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

What failed or went unchecked
-----------------------------

- The power goal: 63.264 mW against 59.0 mW, open in ``signoff/pending``. The sign-off's count
  of SRAM accesses is low for every release, as above, and the goals of 1.2 and 1.4 to 1.6 were
  met on it.
- The bench measures the holdoff on the pixel port only, counts no contributions per lane in
  the burst run, and puts no core reset inside the merge's sweep.
- The stricter antenna deck was not run.
