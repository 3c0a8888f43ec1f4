Power of every release and release 1.8
======================================

Run 27 counts the power of releases 1.0 to 1.7 with every memory access at its duty and gives
the supply figure of 1.6. Run 28 is release 1.8, the 512-bin derivative recovered for power, with
its three attempts, its recorded sign-off and its supply figure. Run 29 is ``make signoff`` of
the nine levels from a clean checkout.

Memory accesses at their duty (run 27)
--------------------------------------

The sign-off's power analysis evaluates a memory's access states, the ``when`` conditions of its
clock pin in the macro Liberty, with each enable pin an independent signal. Each lane memory's
read port had ``A_MEN`` and ``A_REN`` on one net and its write port ``B_MEN`` and ``B_WEN`` on
another, so each access counted at the square of the enable's duty. ``make sram-power`` counts the
states again from the run's activity with the pins of one net taken once. It now also takes a pin
on an inverter's output as the complement of the inverter's input, and the merged memory's
``A_WEN`` as implying its ``A_MEN``, since the merge enables the memory on every write. The first
count without the complement gave the merged memory of 1.4 to 1.6 -1.447 mW and that of 1.2
+0.214 mW, on one RTL: synthesis had put the inverter between ``A_REN`` and ``A_WEN`` the other way
in 1.4. With the complement both read +0.214 mW.

Each configuration sets ``power.macro_mw`` to the figure an instance that the count gives on its
own workload run (the sign-off takes it only above zero), and ``signoff run --only power,ir
--record`` renewed each record. The breakdown's memory group is the analysis's own, so ``make
sram-power`` still holds the analysis's count within 2% of it (-1.15% to -1.38%).

.. list-table::
   :header-rows: 1

   * - Release
     - As released, mW
     - ``macro_mw`` 2P, 1P, mW an instance
     - At the duty, mW
     - Goal, mW
     - Drop, worst rail, mV
   * - 1.0, 1.1
     - 64.42, 64.44
     - 2.377, 0.214
     - 78.90, 78.92
     - none
     - 3.42
   * - 1.2
     - 58.18
     - 2.377, 0.214
     - 72.66
     - 59.0
     - 3.65
   * - 1.3 (120 MHz)
     - 67.06
     - 2.769, 0.249
     - 83.92
     - 68.7
     - 3.55
   * - 1.4
     - 58.01
     - 2.377, 0.214
     - 72.49
     - 59.0
     - 1.32
   * - 1.5, 1.6
     - 58.95, 58.95
     - 2.377 (1.6: 2.378), 0.214
     - 73.43, 73.43
     - 59.0
     - 1.31
   * - 1.7
     - 63.26
     - 1.048, 0.075
     - 69.63
     - 59.0
     - 1.70

The drop did not move: the analysis feeds the macros' own pins from the straps beside them, and
the worst points lie among the standard cells. Every level with a goal misses it, and each miss
stands in ``signoff/pending`` under the sign-off's own key.

Supply figures
--------------

The run average is set by the idle tail. The supply figure is the power over frame 1 of the
workload, from its first pixel beat taken to its last: the frame that streams at three
contributions a cycle. ``tools/stream_window.sh`` measured it on each workload run, and on 1.8 it
equals the bench's ``stream_start_ns`` and ``stream_end_ns``:

::

    1.6: stream window: frame 1 from 15344.494 ns to 347678.458 ns, 34233 cycles
    1.8: stream window: frame 1 from 7723.714 ns to 335708.494 ns, 33785 cycles

Over the frame the enables are high on nearly every cycle, so the correction is small: 0.036 mW
an instance of the 1.6 lane memories and 0.067 mW of its merged memory (``make sram-power`` on
the window run), and 0.017 mW of 1.8's merged memory, whose configuration keeps the run's
0.075 mW.

.. list-table::
   :header-rows: 1

   * - Release
     - Supply figure
     - Drop, VDD and VSS
     - Energy of the frame
     - Run average
   * - 1.6
     - 97.05 mW
     - 1.55 and 1.43 mV
     - 32.25 uJ
     - 73.43 mW
   * - 1.8
     - 73.81 mW
     - 1.71 and 1.71 mV
     - 24.21 uJ
     - 65.19 mW

Breakdown of 1.7 and 1.8
------------------------

By group (mW), from ``make power-breakdown`` on the sign-off runs. The memories are the
analysis's group with the correction of ``make sram-power`` added, whole run and frame 1.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.7 run
     - 1.7 frame
     - 1.8 run
     - 1.8 frame
   * - Memories
     - 42.18
     - 49.03
     - 42.27
     - 49.04
   * - Flip-flops
     - 18.60
     - 19.56
     - 14.55
     - 15.70
   * - Clock trees and gates
     - 4.99
     - 4.98
     - 4.40
     - 4.47
   * - Logic
     - 3.85
     - 4.37
     - 3.98
     - 4.55
   * - Total
     - 69.63
     - 77.94
     - 65.19
     - 73.76

By unit (mW, the whole run, flip-flops and logic of each unit without its memories):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.7 flip-flops
     - 1.7 logic
     - 1.8 flip-flops
     - 1.8 logic
   * - Lane 0, 1, 2 (queue, scaler, splitter, accumulator)
     - 4.15, 4.13, 4.13
     - 0.75, 0.74, 0.73
     - 3.11, 3.01, 2.97
     - 0.78, 0.78, 0.80
   * - Dispatcher
     - 3.57
     - 0.49
     - 2.83
     - 0.40
   * - Merge
     - 0.71
     - 0.01
     - 0.71
     - 0.01
   * - Statistics
     - 1.40
     - 0.30
     - 1.41
     - 0.30
   * - Register bank, resets
     - 0.06
     - 0
     - 0.06
     - 0
   * - Spares and top-level buffers
     - 0.45
     - 0.83
     - 0.45
     - 0.91

In 1.7 each lane had 498 flip-flops clocked on every cycle at 6.3 uW each, 3.1 mW a lane, and
the dispatcher 334 at 6.0 uW. Over frame 1 the lanes' flip-flops draw 4.6 mW each and the
dispatcher's 3.7 mW. The idle tail is 16% of the run, so the units that stop there save little:
the gated flip-flops of the statistics unit already draw 1.1 uW each against 6.3 uW.

Three attempts
--------------

Each attempt aimed at flip-flops that load on cycles that carry no data for them. Each was laid
out in a folder of its own from the same settings, with the spare islands of 1.7, and judged with
the sign-off's power on its routed layout, after the trees and repair:

.. list-table::
   :header-rows: 1

   * - Layout
     - Power, mW
     - Flip-flops
     - Trees and gates
     - Logic
     - Tree buffers
     - Setup, hold, ns
   * - memory enables alone
     - 69.88
     - 18.57
     - 5.29
     - 3.83
     - 1,003
     - +1.810, +0.105
   * - 1, forwarding copies
     - 67.40
     - 16.70
     - 4.65
     - 3.86
     - 1,022
     - +1.875, +0.092
   * - 2, pixel words
     - 65.11
     - 14.55
     - 4.40
     - 3.98
     - 1,013
     - +1.655, +0.091
   * - 3, stage enables
     - 65.36
     - 13.97
     - 5.25
     - 3.95
     - 1,137
     - +1.984, +0.078

1. Forwarding copies. Each lane keeps two 64-bit copies of the written word for contributions that
   read the same bin one or two cycles after the write. With random bins and at most four updates
   in flight among 512 bins, forwarding serves under 1% of reads, yet the 128 flip-flops loaded on
   every cycle. They now load only when a contribution in the multiply or address stage reads the
   same bin: -2.48 mW.
2. Pixel words. The dispatcher's word register of each lane took the head word on every cycle, and
   the farthest lane's extra register and each lane queue's input register followed, 483
   flip-flops toggling for lanes that do not take the beat. Each lane takes about one pixel in
   two cycles. They now load only with their own beat: -2.29 mW.
3. Stage enables. Every register of the accumulator's stages loaded only when its stage carried a
   contribution or a sweep read, for the idle tail, the merge and the statistics passes. The
   flip-flops saved 0.58 mW, but the 22 new clock gates took the tree from 1,013 to 1,137 buffers
   and its power up by 0.85 mW: +0.25 mW. It is kept in ``bins512_power/trials`` with its planted
   fault (caught by ``test=edges+bin_edges``) and not released.

The release is attempt 2 with attempt 1, 65.19 mW with the merged memory's 0.075 mW. The goal of
59.0 mW is still missed by 6.2 mW: the accesses take 41.8 mW, and the flip-flops, trees and logic
23.0 mW against the 17.2 mW that the goal leaves them. What remains in the lanes is the
accumulator pipeline, which carries a contribution on 99.5% of streaming cycles.

Release 1.8 (run 28)
--------------------

The RTL patches change the lane memory wrapper, the accumulator's forwarding copies, the
dispatcher's lane words and the lane queue's input register. The 1.8 bench patch, written from
the specification apart from the RTL, joins a core reset inside the merge's sweep and one inside
a statistics pass to the core reset run, each followed by frames checked beat for beat, adds
per-lane bounds to the burst run, and prints the stream window. The bench of 1.7 runs unchanged
on the 1.8 RTL (16 of 16).

``signoff run signoff/azimuthal_integrator_bins512_power.toml --record`` passed 29 checks and left
the goals open on power (65.188 mW). Its frozen check first failed because the routed 1.7 DEF was
not yet built in that folder, and passed alone (4 of 4) once it was. Figures:

::

    PASS  faults       18 of 18 items passed
    PASS  slack        30 of 30 items passed
    OPEN  goals        5 of 6 items passed
            fail power_mw: 65.188 (at most 59)
    figures: bench_holdoff_cycles=505 bench_contributions_per_cycle=2.9846 die_area_um2=2.4038e+06
             power_mw=65.188 setup_slack_ns=1.6168 hold_slack_ns=0.089408

- Coverage 99.71% of lines and 99.38% of branches. Mutants 29 of 30 and 19 of 20: the survivors
  are the merged memory's read enable held high (as in 1.7) and one term of a forwarding copy's
  load enable held high, which changes only power (design review, section Equivalent mutants).
- Faults 18 of 18: the 13 of 1.7, applied to the 1.8 copy, three on core resets inside the sweep
  and the statistics pass, and one for each released power patch (a forwarding copy that misses
  the address stage, caught by the burst run, and the farthest lane's word loaded a cycle early,
  caught by the workload run).
- Timing by class at the slow corner: no endpoint under 0. Memory reads +2.337 ns or more, the
  accumulate loops 2.158 ns slow and 6.560 ns fast (1.7: 2.437 and 6.635), the block 1.616 and
  3.799 ns.
- Trees: mean ``core_clk`` arrival 2.035 ns at the slow corner, skew 0.192 ns, port skew
  0.090 ns, slew 112.7 ps. The clock gates of the patches add a level to parts of the tree, 0.32 ns
  later than 1.7.
- Drop 1.50 mV on VDD and 1.51 mV on VSS. The memory group is 1.0% above the own count.
- Spares: the islands of 1.7 in the same places. Largest distances 296.8 um to a gate, 328.9 um to
  a ``core_clk`` flip-flop and 832.0 um to a ``reg_clk`` one, within 300, 340 and 840 um.
- Scan shift through the eight chains of the routed netlist, the four-state check, the floorplan
  check and the equivalence of the routed netlist with the 1.8 RTL passed. The timing models lie
  within 9 ps of the routed block.

Make signoff (run 29)
---------------------

``make signoff`` on a clean clone of e339d01 with an empty home built the nine levels in eight
chains (1,165 s), ran the nine sign-off runs four at a time (3,199 s, memory in use at 34.2 GB at
its peak) and the two supply runs (150 s), 76 minutes in all:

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
    supply 1.6: power_mw=97.054    supply 1.8: power_mw=73.812

Every project script passed on every level, and each goal left open is the power goal alone.
``make layout-rebuilt`` found the 24 checksums of 1.0 to 1.7 equal, and
``runs/layout_checksums.txt`` now holds those of 1.8. ``make bins512-power-masks`` lists 25 of 43
GDS layers as changed from 1.7, every layer that the block draws but TopVia1 and TopMetal1. The
release run ``signoff run signoff/azimuthal_integrator_bins512_power.toml --release`` passed 31
checks, the faults (18 of 18) and the record among them, and failed only the goals on the power
row, in 13 minutes. CI
(32 steps) passed on a clean clone of 82e22f2 with an empty home in 20.2 minutes beside the
release run.

What failed or was not checked
------------------------------

- The first ``make signoff`` of run 29 stopped after its chains: the 1.7 and 1.8 chains remade
  the clock gating settings of synthesis side by side, and the views of 1.6 could not find the
  derate and the allowances in the 1.6 configuration once its settings moved into a common file.
  Both were mended (the settings are built once, and the scripts follow a configuration's
  includes), and the run above started again from a clean clone.

- The power goals of 1.2 to 1.8 (``signoff/pending``).
- The share of forwarded reads on the workload was not measured, and the lane memories' enable
  cycles are not counted against the model. No proof ties the 1.8 RTL to 1.7's.
- Repeats one cycle apart and across empty cycles are not shown for each lane by the 1.8 bench.
- Writes to the lane memories during scan shift are not checked.
- The supply figure of 1.8 carries the run's correction of the merged memory, 0.058 mW above the
  frame's own.
- The global route of the 1.8 route stage ends with 5 tracks over on 5 gcell edges, where 1.7's
  had none. Detailed routing ends with no violation and the sign-off's routing check passes.
- The kit's density rules and its whole DRC deck with the extra rules were not run on the 1.8
  GDS in runs 28 and 29; run 30 ran them.
