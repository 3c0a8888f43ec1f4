Release 1.2: power recovery
===========================

Release 1.2 implements the 1.1 sources (``rtl/`` with the patches of ``eco/``) again, for lower
power in the workload run, in the outline, pins and power grid of 1.0. Synthesis infers clock
gates on the registers that load under an enable, the floorplan stage joins the gates of one
enable and connects their test enables to ``scan_en``, and the clock trees are built for power
(``flow/power_settings.tcl``). Every figure of this record comes from the sign-off command's
power, slack and clocks checks (typical corner, ``test=workload,seed=1``) on the layout named,
and the breakdowns from ``make power-breakdown`` on the run's power table.

Where the power went in 1.1
---------------------------

Sign-off of release 1.1 (run 12) gave 64.44 mW. By group and unit:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share
   * - SRAM macros
     - 7
     - 32.654
     - 50.7%
   * - Flip-flops and the lockup latch
     - 5,050
     - 20.426
     - 31.7%
   * - Clock gates of the RTL
     - 14
     - 0.035
     - 0.1%
   * - Clock tree buffers and inverters
     - 963
     - 7.510
     - 11.7%
   * - Logic
     - 25,215
     - 3.816
     - 5.9%

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAM
     - Flip-flops
     - Logic
     - Total (mW)
   * - Each lane (0, 1, 2)
     - 10.47, 10.46, 10.28
     - 4.63, 4.54, 4.62
     - 0.62, 0.64, 0.62
     - 15.71, 15.64, 15.52
   * - Dispatcher
     - \-
     - 3.625
     - 0.417
     - 4.042
   * - Merge
     - 1.443
     - 0.723
     - 0.012
     - 2.182
   * - Statistics
     - \-
     - 2.134
     - 0.462
     - 2.626
   * - Register bank
     - \-
     - 0.149
     - 0.001
     - 0.150
   * - Top level (port, repair and hold buffers)
     - \-
     - \-
     - 1.054
     - 1.056
   * - Clock trees
     - \-
     - \-
     - \-
     - 7.510

Of the 5,049 flip-flops, 1,929 carry an enable in synthesis (425 in each lane, 307 in the
dispatcher, 211 in the statistics unit, 75 in the merge, 61 in the register bank). Their hold
multiplexer is built from gates (an ``a22oi`` and an inverter, for one), and they drew 8.26 mW,
4.28 uW each. The 1,333 flip-flops behind the RTL's 14 clock gates drew 1.44 uW each, the 3,706
others 4.98 uW.

The ``core_clk`` tree had 938 buffers and inverters and the 14 gates on 14 levels, with the
registers at levels 11 to 14, 13.2 pF of wire and 7.39 mW; 716 leaf buffers drove its 4,988
sinks, two thirds of them ``sg13g2_buf_4``, aimed at 84 ps of slew. Levels 11 and 12 (the
leaves) drew 5.05 mW. The ``reg_clk`` tree had 25 cells, ten of them the ``buf_2`` delay
cells at its root, and 0.16 mW. The mean register arrival was 1.551 ns at the slow corner and
0.685 ns at the fast one, the skew 0.203 ns, the worst clock-pin slew 79 ps at the typical
corner.

Changes and their gains
-----------------------

Each layout below ran from synthesis to detailed routing with ``make power-layout``'s stages in
a folder of its own, and was judged by ``signoff run --only power,slack,clocks`` on it. The
first takes the inferred gates with the 1.1 tree settings. The tree then became the target,
since the flip-flops' share fell by the expected amount while the tree's did not.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Power (mW)
     - Tree and gates (mW)
     - Setup (ns)
     - Hold (ns)
     - Decision
   * - A
     - clock gates inferred, 2 to 8 bits a gate (236 gates, 1,785 bits); 1.1 tree settings
     - 60.382
     - 7.402
     - +0.964
     - +0.075
     - taken
   * - B
     - A, and the tree ignores the delay behind gates when it balances
     - 60.458
     - 7.180
     - +0.789
     - +0.082
     - skew 1.14 ns, the clocks check fails
   * - C
     - A, with buffers of size 4 to 16 only
     - 61.073
     - 8.070
     - +0.836
     - +0.087
     - no gain
   * - D
     - A, without inverters in the tree
     - 61.726
     - 8.732
     - +0.965
     - +0.080
     - no gain
   * - E
     - A, leaves aimed at 0.15 ns of slew at the slow corner
     - 59.966
     - 7.078
     - +0.982
     - +0.088
     - gain 0.42 mW
   * - F
     - A, leaves aimed at 0.2 ns
     - 59.302
     - 6.419
     - +1.005
     - +0.091
     - taken, gain 1.08 mW, 123 ps of slew at typical
   * - G
     - A, leaves aimed at 0.25 ns
     - 58.649
     - 5.841
     - +0.929
     - +0.076
     - 156 ps of slew at typical, 88 pins over the 150 ps limit
   * - H
     - F, with 500 um between tree buffers
     - 59.816
     - 6.876
     - +0.946
     - +0.069
     - latency 2.56 ns, no gain
   * - I
     - F, the slew set as an SDC clock transition in place of the builder's option
     - 59.959
     - 7.061
     - +1.051
     - +0.093
     - no gain
   * - J
     - F, and the setup slack beyond 0.4 ns given to smaller cells
     - 59.281
     - 6.414
     - +0.810
     - +0.090
     - gain 0.02 mW for 0.2 ns of slack, not taken
   * - K
     - F, with a skew bound of 0.3 ns in place of 0.15
     - 59.302
     - 6.419
     - +1.005
     - +0.091
     - the same layout as F: the bound did not bind
   * - L
     - F, and one gate per enable (236 gates to 36)
     - 58.091
     - 5.332
     - +1.274
     - +0.088
     - taken, gain 1.21 mW
   * - M
     - L, with the pins of 1.0 in place of pins placed for the new netlist
     - 58.166
     - 5.353
     - +1.156
     - +0.080
     - required: placed afresh, 294 of 355 pins moved and the frozen check failed
   * - N
     - M, with a hold margin of 0.13 ns after the tree
     - 58.182
     - 5.349
     - +1.121
     - +0.092
     - taken, the release 1.2 settings

After the release runs, three layouts tried a stronger root for the trunk, the open item of the
trees. They take layout N with ``sg13g2_buf_16`` at the root of each tree.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Power (mW)
     - Tree and gates (mW)
     - Setup (ns)
     - Hold (ns)
     - Decision
   * - O
     - N, with an ``sg13g2_buf_16`` at the root
     - 58.107
     - 5.290
     - +1.083
     - +0.089
     - 10 levels in place of 14, 991 buffers, mean arrival 1.964 ns at the slow corner and
       0.845 ns at the fast one (N: 2.182 and 0.920); hold below 1.1's +0.0915 ns
   * - P
     - O, with a hold margin of 0.15 ns
     - 58.161
     - 5.291
     - +1.138
     - +0.087
     - hold below 1.1's
   * - Q
     - O, with a hold margin of 0.17 ns
     - 58.273
     - 5.287
     - +1.122
     - +0.0906
     - hold below 1.1's; not taken into release 1.2

Layouts E, F, G and a fourth at 0.22 ns (59.378 mW) show that the aim of the leaf slew is the
lever of the tree alone, up to what the 150 ps limit allows. Synthesis with at most 16 or 32 bits
a gate gave the same 236 gates as at most 8, since the tool splits sets at the fanout limit, so
the gates of one enable are joined in the floorplan stage (layout L). The gates that remain hold
a tree of buffers each, which switches only while its enable is on.

Release 1.2 against 1.1
-----------------------

Layout N is the release layout: ``make signoff`` on a clean checkout of commit 1f17157 built it
byte for byte (the same DEF), and gave the figures below (run 15, and run 16 without recording).

.. list-table::
   :header-rows: 1

   * - Group or unit (mW)
     - 1.1
     - 1.2
     - Change
   * - SRAM macros
     - 32.654
     - 32.655
     - 0
   * - Flip-flops and the lockup latch
     - 20.426
     - 16.911
     - -3.515
   * - Clock gates (14 in 1.1, 50 in 1.2)
     - 0.035
     - 0.126
     - +0.091
   * - Clock tree buffers and inverters
     - 7.510
     - 5.222
     - -2.288
   * - Logic
     - 3.816
     - 3.268
     - -0.548
   * - Total
     - 64.440
     - 58.182
     - -6.258
   * - Each lane (0, 1, 2)
     - 15.71, 15.64, 15.52
     - 14.66, 14.58, 14.58
     - -1.05, -1.06, -0.94
   * - Dispatcher
     - 4.042
     - 3.699
     - -0.343
   * - Merge
     - 2.182
     - 2.202
     - +0.020
   * - Statistics
     - 2.626
     - 2.368
     - -0.258
   * - Register bank
     - 0.150
     - 0.046
     - -0.104
   * - Top level (port, repair and hold buffers)
     - 1.056
     - 0.812
     - -0.244

The lanes' 1,275 enabled flip-flops fell from about 4.1 to 1.97 uW each, the register bank's
from 2.2 to 0.03 uW and the statistics unit's from 3.5 to 1.5 uW. The dispatcher's 288 gated
flip-flops stay at about 5.0 uW, since its buffers load on most cycles, but the unit still
lost 0.34 mW with its multiplexers. The 2,013 flip-flops that load on every cycle (505 in each
lane, 338 in the dispatcher) draw 10.9 mW, 5.4 uW each, and are the largest share that is left
outside the SRAMs.

.. list-table::
   :header-rows: 1

   * - Clock trees
     - 1.1
     - 1.2
   * - ``core_clk`` levels to the deepest register, nearest
     - 14, 11
     - 14, 9
   * - Buffers and inverters, clock gates
     - 938, 14
     - 1,067, 47
   * - Leaf buffers, leaf slew aimed at (slow corner)
     - 716, 84 ps
     - 760, 200 ps
   * - Wire capacitance of the tree
     - 13.2 pF
     - 16.9 pF
   * - Worst clock-pin slew at the typical corner (limit 150 ps)
     - 79 ps
     - 128 ps
   * - Mean register arrival, slow and fast corner
     - 1.551 and 0.685 ns
     - 2.182 and 0.920 ns
   * - Latency range of the builder, slow corner (SRAM lead included)
     - 1.14 to 1.70 ns
     - 1.81 to 2.40 ns
   * - Skew at the registers, at the ports' registers (sign-off)
     - 0.203, 0.108 ns
     - 0.296, 0.155 ns
   * - Spread of the ``core_clk`` register arrivals, slow and fast corner (layout's clock
       report; 1.1 is the 1.0 tree with three more sinks)
     - 0.185 and 0.087 ns
     - 0.350 and 0.116 ns
   * - ``reg_clk`` cells and gates, levels
     - 25 and 0, 14
     - 29 and 3, 18
   * - Power of the trees and gates (sign-off's clock figure)
     - 7.545 mW
     - 5.349 mW

The trees have more buffers than in 1.1, since each of the 36 joined gates drives a tree of its
own. These buffers switch only while their enable is on, and the free-running leaves are fewer
and smaller: levels 10 and 11, which hold most registers, draw 2.58 mW where the leaves of 1.1
drew 5.05 mW. The slower edges put the registers 0.63 ns later at the slow corner.

Timing
------

The worst setup path at the slow corner (+1.121 ns) runs from
``u_statistics.u_clipping.u_count_divider.quotient[1]`` to ``u_clipping.new_count[3]``. Its
capture flip-flop sits behind two gates, the RTL's clip gate and an inferred one, and is
clocked 0.25 ns before the launching flip-flop behind the divider's gate. In 1.1 the worst path
(+1.542 ns) ran from a lane queue's read pointer to the scaler's product. The worst hold at the
fast corner (+0.092 ns) is the data pin of an SRAM, as in 1.1 (+0.091 ns). From
``build/signoff/azimuthal_integrator_power/timing/func/slow_1p08V_125C/setup.rpt``::

    Startpoint: u_statistics.u_clipping.u_count_divider.quotient[1]$_DFF_P_
    Endpoint: u_statistics.u_clipping.new_count[3]$_DFFE_PP_
      2.4052 ^ u_statistics.u_clipping.u_count_divider.quotient[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     10.2455   data arrival time
     11.1149 ^ u_statistics.u_clipping.u_clip_gate.u_cell/GCLK (sg13g2_slgcp_1)
     11.6968 ^ u_statistics.clockgate$_8/GCLK (sg13g2_slgcp_1)
     11.8678 ^ u_statistics.u_clipping.new_count[3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     11.3668   data required time
      1.1213   slack (MET)

The enables of the clock gates are checked at the gate's own clock pin
(``build/power/layout/final_gate_timing.txt``, extracted parasitics of the layout stage). The
worst setup slack is +1.567 ns at ``u_statistics.clockgate$_4``, whose enable comes from the
divider's quotient and whose clock comes from the RTL's clip gate, and the next are two
dispatcher gates at +2.92 and +3.08 ns. The worst hold is +0.187 ns at the fast corner, from
``s_axil_arvalid`` to a register bank gate, and +0.338 ns inside ``core_clk``. The accumulate
loops keep 2.255 ns at the slow corner and 6.517 ns at the fast one (1.1: 2.912 and 6.818).

Sign-off of the three levels
----------------------------

``make signoff`` on a clean clone of commit 1f17157 (run 15, with ``SIGNOFF_RECORD=1``) built
the 1.0 layout, the 1.1 ECO and the 1.2 layout with their views one after the other in
1,037 s, and then ran the three sign-off runs side by side on five cores each, with the
project's scripts after each, in 919 s. The 1.0 and 1.1 rows of ``runs/signoff.csv`` came out
unchanged, and the 1.2 rows were written. ``make signoff`` on a clean clone of commit 5642f05,
which holds those rows (run 16), held every level to its figures. From the summaries::

    signoff      passed      790 s  SIGNOFF PASS azimuthal_integrator: 30 passed; not applicable: frozen, rebuilt, levels, record
    signoff      passed      902 s  SIGNOFF PASS azimuthal_integrator_eco: 31 passed; not applicable: rebuilt, levels, record
    signoff      passed      804 s  SIGNOFF PASS azimuthal_integrator_power: 31 passed; not applicable: rebuilt, levels, record
    loop-slack   passed        3 s  slow loop worst 2.255; slow block worst 1.120; fast loop worst 6.517; fast block worst 3.764
    power-scan-shift passed        4 s
    power-four-state passed        0 s
    power-equiv-final passed        8 s
    lef-compare  passed        0 s
    == make signoff: the three levels took 919 s side by side

Run 16 built the three levels in 915 s and signed them off side by side in 903 s, each held to
``runs/signoff.csv`` by the record check. Its 1.2 DEF and GDS equal those of run 15 (GDS
SHA-256 859c0ba9eef2...), and its 1.1 GDS equals that of release 1.1 (fd313ae66de2...)::

    signoff      passed      715 s  SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels
    signoff      passed      886 s  SIGNOFF PASS azimuthal_integrator_eco: 32 passed; not applicable: rebuilt, levels
    signoff      passed      855 s  SIGNOFF PASS azimuthal_integrator_power: 32 passed; not applicable: rebuilt, levels
    == make signoff: the three levels took 903 s side by side

Sign-off's rtl check of 1.2 notes that 193 of 17,438 compare points (the lane multipliers) rest
on 20,000 random cycles (228 in run 15), as in 1.0 and 1.1; ``make power-equiv-final`` proves
the whole routed netlist.

The release run of the 1.2 configuration, ``signoff run signoff/azimuthal_integrator_power.toml
--release -j 8``, passed with nothing open on the build of run 15 (651 s) and again on the build
of run 16 (668 s, beside CI)::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 58 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS azimuthal_integrator_power: 32 passed; not applicable: rebuilt, levels

The project's scripts on 1.2: the scan shift failed first on the copy with the test enable of
``g_lane[0].u_lane.clockgate$_1`` tied low (chains 2 and 3 compared 2,530 bits with 2,530
mismatches) and then passed on the routed netlist (eight chains, 3,160 shift cycles). The
floorplan and scan check failed first on the kept bad layout with a tied gate and then passed
(chains of 632 and 631, every clock gate on ``scan_en``). The floorplan stage stopped on the kept
netlist whose first inferred gate takes its test enable from its own enable's net, and on a pin
source in which ``core_clk`` has another name (``make power-flow-faults``, in CI). The routed netlist was proved equal
to the 1.1 RTL (EQUIVALENT, exit 0, with the clock gates as enables). The LEF comparison failed
first on the kept copy with ``core_clk`` on another layer and on the abstract of layout L,
whose pins were placed afresh, and passed on the release's: outline, obstructions and all 357
pins' shapes equal, 204 pins with other antenna figures. The sign-off command's own gate-level
simulation ran the whole bench on the synthesized and the final 1.2 netlists, with the gates in.

On the build of run 15, the kit's whole DRC deck with its extra rules
(``signoff/azimuthal_integrator_full_drc.toml`` with ``-D layout=build/power/layout --only drc``)
passed on the 1.2 GDS in 1,086 s. The density rules (``azimuthal_integrator_density.toml``) failed
TM2.c alone, TopMetal2's global density, which is the chip's, and gave Activ 35.18% against its
minimum of 35% (1.1: 35.26%)::

    FAIL  drc          3 of 4 items passed, 685 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1263.84, 846.72) in azimuthal_integrator
    Activ      Density % = 35.18%  [Min = 35.00%,  Max = 55.00%]

CI (``.ci/run``, ``make ci``) passed on a clean clone of commit 5642f05 with an empty home in
288 s: ``ci: 12 passed, 0 failed``, the three new steps (1.2's flow through placement with its
checks and kept faults, the equivalence of its placed netlist, and its early check) among them.

What failed or was not checked
------------------------------

- The static IR drop rose from 3.42 to 3.65 mV on the worst rail, in the strip between the
  west core edge and lane 0's signal SRAM, where the worst point lies in both releases. Its
  cause is the cells that 1.2 places there; the grid was not changed. It stays within the
  block's share of the limit (5 mV).
- The trunk of the clock trees was left to the tree builder. Its levels stayed at 14 and the
  insertion delay rose by 0.63 ns at the slow corner, so the chip must rebalance its clock.
  An own trunk of fewer levels was not built. A root of ``sg13g2_buf_16`` (layouts O to Q)
  gave 10 levels and 0.22 ns less insertion delay for 58.11 mW, but its worst hold stayed 1 to
  4 ps under 1.1's with hold margins of 0.13 to 0.17 ns, so it was left for a later release.
- Leaf slews were tried at four values, which is a sweep. Above 0.2 ns the gain shrank (0.22)
  or the typical slew broke the 150 ps limit (0.25).
- Setup repair that gives slack to smaller cells (layout J) and power-priced repair with the
  workload's activity were not used; the first gave 0.02 mW, the second was not tried.
- The 2,013 flip-flops that load on every cycle (10.9 mW) cannot be gated without an RTL change,
  and the RTL is locked.
- The scan shift covers shifting only. The clock gates' function in capture mode rests on the
  equivalence proofs at ``scan_en`` = 0.
- Layouts A to N were judged by sign-off's power, slack and clocks checks alone; only N went
  through the whole sign-off.
