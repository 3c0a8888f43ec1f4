Release 1.3: the 120 MHz grade
==============================

Release 1.3 is release 1.2 signed off at a ``core_clk`` period of 8.3333 ns (120 MHz) and a
``reg_clk`` period of 16.6666 ns, with the function, ports, pins, pin order, outline, TopMetal1
straps and clock gating of 1.2. The sources are those of 1.1 and 1.2 (``rtl/`` with the patches
of ``eco/``), synthesized and laid out again at the grade's period. The settings stand in
``flow/grade_settings.tcl`` and the configuration in ``signoff/azimuthal_integrator_120.toml``.
Unless a line says otherwise, the figures come from the sign-off command's power, slack and clocks
checks in the 1.3 configuration on the layout named, and the classes of paths from
``flow/path_classes.tcl`` on the same run's database and parasitics.

The 1.2 layout at 120 MHz
-------------------------

The routed 1.2 layout of the release (``build/power/layout``, byte for byte the DEF of run 16)
was first timed at the 1.3 limits, before any change:

::

    fail setup/func/slow_1p08V_125C: -0.2541 ns (at least 0), u_statistics.u_clipping.u_count_divider.quotient[1]$_DFF_P_/Q
         to u_statistics.u_clipping.new_count[3]$_DFFE_PP_/D; 34 of 10562 endpoints miss, by 2.371 ns in all
    figures: power_mw=67.772 period_ns=8.3333 setup_slack_ns=-0.2541 hold_slack_ns=0.091913

Endpoints within 0.3 ns of failing, setup at the slow corner and hold at the fast one. Launch and
capture are the clock arrivals of the worst path of each class, in ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup < 0
     - Setup < 0.3
     - Worst setup
     - Launch, capture
     - Hold < 0.3
     - Worst hold
   * - SRAM reads (macro to read register)
     - 0
     - 116
     - +0.172
     - 1.80, 1.99
     - 0
     - \-
   * - SRAM writes (register to macro)
     - 0
     - 0
     - \-
     - \-
     - 355
     - +0.092
   * - Accumulate loop
     - 0
     - 0
     - \-
     - \-
     - 47
     - +0.191
   * - Lane multiply stages
     - 4
     - 20
     - -0.056
     - 2.30, 2.08
     - 537
     - +0.111
   * - Statistics
     - 30
     - 46
     - -0.254
     - 2.41, 2.16
     - 1,869
     - +0.103
   * - Clock gate enables
     - 0
     - 1
     - +0.096
     - 2.41, 1.70
     - 1
     - +0.280
   * - Port paths
     - 0
     - 0
     - \-
     - \-
     - 375
     - +0.098

The statistics unit's clipping count and divider and the lanes' multiply stages fail, both with
the capture clock 0.22 to 0.25 ns ahead of the launch clock: the capturing registers sit behind
clock gates whose branches end early. The SRAM read paths keep +0.17 to +0.56 ns with the macro
clocks 0.20 to 0.44 ns ahead of the read registers. No hold fails. The layout draws 67.77 mW at
120 MHz (58.18 mW at 103 MHz).

Layouts
-------

Each layout was synthesized at 8.3333 ns (22,559 cells against 22,251 at 9.7087 ns, the same 236
clock gates) and laid out with the 120 MHz constraints, the pins copied from the 1.0 floorplan,
one clock gate per enable and the leaf slew of 1.2. Layouts A to J ran side by side on four
threads each. The release layout, built by ``make grade-layout`` on three threads, is byte for
byte layout B.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Power (mW)
     - Setup
     - Hold
     - Insertion (ns)
     - Skew, port skew
   * - A
     - the settings of 1.2 at 120 MHz
     - 68.02
     - +0.193
     - +0.047
     - 1.877
     - 0.211, 0.134
   * - B
     - A with an ``sg13g2_buf_16`` at the root of each tree
     - 67.06
     - +0.186
     - +0.083
     - 1.487
     - 0.259, 0.102
   * - C
     - B with a hold margin of 0.08 ns after the tree
     - 67.05
     - +0.177
     - +0.069
     - 1.481
     - 0.266, 0.103
   * - D
     - A with an own trunk, one buffer driving six taps
     - \-
     - +0.000
     - +0.076
     - \-
     - port skew 0.661, fails
   * - E
     - D with repeaters every 400 um
     - \-
     - \-
     - \-
     - \-
     - stopped after the tree
   * - F
     - B with the macro lead at 0.8 ns
     - 67.18
     - +0.521
     - +0.084
     - 2.171
     - 0.213, 0.086
   * - G
     - B with the macro lead at 1.1 ns
     - 67.72
     - +0.754
     - +0.098
     - 2.297
     - 0.301, 0.147
   * - H
     - B with a placement blockage in the strip left of lane 0's signal SRAM
     - 67.60
     - +0.170
     - +0.075
     - 1.967
     - 0.343, 0.160
   * - I
     - B with the read registers clocked 0.3 ns late
     - 67.87
     - +0.377
     - +0.084
     - 1.767
     - 0.544, 0.374
   * - J
     - B with the same strip closed to cells after placement only
     - 67.16
     - +0.184
     - +0.085
     - 1.789
     - 0.250, 0.082

A and B. The first layout met setup with +0.19 ns, so the failing classes of the 1.2 layout
closed in placement and repair at the grade's period. No statistics or lane path is within
0.3 ns of failing in B. The root buffer of B took the tree from 14 levels to 10 and the mean
register arrival at the slow corner from 1.877 to 1.487 ns, and the workload power from 68.02 to
67.06 mW (the tree's own power from 6.53 to 5.63 mW).

C. A hold margin of 0.08 ns after the tree in place of 0.13 inserted 278 hold buffers in the tree
stage against 472, but the routing stage repairs hold on the global routes once its estimate falls
under 0.05 ns, so the final count was about the same (695 against 685). It saved 0.013 mW and took
sign-off's worst hold from +0.083 to +0.069 ns. The hold buffers cost almost nothing, so the
margin stays at 0.13 ns.

D and E. An own trunk was built in the tree stage: the core tree's 2,045 direct sinks in six
groups by k-means on their places, a tap buffer at the centre of each, a root buffer by the pin,
and the tree builder told to build only below the taps (``-clk_nets``), with delay buffers ahead
of the early taps. In D one ``sg13g2_buf_16`` drove the six taps over about 6 mm of wire, and the
taps' registers were reached 1.76 to 2.52 ns after the pin before balancing. E put repeaters every
400 um along the spine and each branch, and the taps still stood at 1.70 to 2.41 ns. The tree
builder's own trunk in B reaches the registers at 1.49 ns on average, since the pin is on the
south edge and the logic up to 1.3 mm away, so the own trunk was dropped after the two attempts.
D's balancing chased the latest tap with 0.12 ns steps and left six port registers outside the
500 ps window (``port_skew/func/slow_1p08V_125C/core_clk: 0.66099 ns``). The script is not in the
repository.

F, G and I. In B the SRAM reads bind: the worst read path keeps +0.186 ns with the macro clock
0.24 ns ahead of its read register, where 0.5 ns was asked of the tree builder. A lead of 0.8 ns
(F) gave +0.521 ns, but the builder reached it by delaying every register, so the insertion delay
rose to 2.171 ns and the tree to 11 to 13 levels. G went further at 0.66 mW more. Clocking the
256 read registers 0.3 ns late in place of a larger lead (I) gave +0.377 ns at 0.81 mW more and a
port skew of 0.374 ns. B was kept: its margin is positive at every corner, and its insertion
delay and levels are what the tree of the grade was to gain.

H and J. The worst static drop of B, 3.55 mV on VDD, lies at (310.8, 1311.2) um, among the
tree's buffers ``clkbuf_5_0_0``, ``clkbuf_6_5__f`` and ``clkbuf_6_4__f`` (83 uW together) and
the dispatcher's and lane 2 queue's registers, in the strip between the west core edge and lane
0's signal SRAM. The Metal1 rails of that strip end at the SRAM's halo at x = 339.64 um, 83 um
past the last VDD strap (x = 256.72 um), since the next strap runs over the SRAM, so the strip's
cells are fed from one side. The 545 cells between x = 250 and 345 um and y = 1,290 and 1,400 um
draw 0.70 mW. Closing x = 290 to 339.64 um over the strip's height to cells before placement (H)
took the worst VDD drop to 2.88 mV, and after placement only (J) to 3.23 mV, but each time the
tree builder built another tree around it: 1.97 and 1.79 ns of insertion delay, 12 levels in J,
and 0.54 and 0.10 mW more. The drop is 0.30% against a limit of 3%, so B was kept.

Clock trees
-----------

Sign-off's mean register arrival (``clock_latency_ns``, slow corner) fell from 2.182 ns in 1.2 to
1.487 ns. The flow's clock report of the routed layouts (``final_clocks.txt``, arrivals midway
between early and late) gives per tree:

.. list-table::
   :header-rows: 1

   * - Tree, corner
     - 1.2: mean, earliest, latest (ns)
     - 1.3: mean, earliest, latest (ns)
   * - ``core_clk``, slow
     - 2.028, 1.838, 2.188
     - 1.402, 1.307, 1.586
   * - ``reg_clk``, slow
     - 2.027, 1.985, 2.102
     - 1.428, 1.361, 1.448
   * - ``core_clk``, fast
     - 0.884, 0.818, 0.933
     - 0.622, 0.582, 0.711
   * - ``reg_clk``, fast
     - 0.863, 0.846, 0.895
     - 0.610, 0.583, 0.620

The register tree's root buffers hold its mean arrival within +0.026 ns (slow) and -0.011 ns
(fast) of the core tree's. The macro clock pins switch 0.40 to 0.53 ns ahead of the mean register
arrival at the slow corner and 0.12 to 0.22 ns at the fast one. By level (``make power-breakdown``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels to the flip-flops
     - Buffers and inverters
     - Wire (pF)
     - Tree and gates (mW)
   * - 1.2 at 103 MHz (run 16)
     - 9 to 14
     - 1,067
     - 16.94
     - 5.35
   * - 1.2 at 120 MHz
     - 9 to 14
     - 1,067
     - 16.94
     - 6.23
   * - 1.3
     - 7 to 10
     - 962
     - 15.40
     - 5.63

SRAM read paths
---------------

``make path-classes`` (``sram_reads.txt``) on the 1.3 views, worst read path of each macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - 1.2 at 120 MHz: setup, launch, capture
     - 1.3: setup, launch, capture
     - 1.3: hold at the fast corner
   * - lane 0 signal
     - +0.191, 1.79, 2.07
     - +0.241, 1.08, 1.35
     - +2.385
   * - lane 0 weight
     - +0.172, 1.80, 1.99
     - +0.292, 1.08, 1.36
     - +2.359
   * - lane 1 signal
     - +0.180, 1.73, 1.95
     - +0.186, 1.09, 1.33
     - +2.385
   * - lane 1 weight
     - +0.279, 1.70, 2.02
     - +0.226, 1.09, 1.36
     - +2.383
   * - lane 2 signal
     - +0.247, 1.79, 1.98
     - +0.302, 1.01, 1.35
     - +2.356
   * - lane 2 weight
     - +0.222, 1.76, 2.04
     - +0.255, 1.03, 1.34
     - +2.366
   * - merge
     - +0.557, 1.68, 2.12
     - +0.350, 1.19, 1.44
     - +2.411

Every read register takes the macro's output pin with no wire delay. The worst path
(lane 1 signal, ``A_DOUT[31]``) is the macro's 7.813 ns of derated clock-to-output, the
register's 0.314 ns of setup and 0.290 ns of uncertainty, against the lead of 0.24 ns:

::

   1.094 ^ g_lane[1].u_lane.u_signal_sram.u_macro/A_CLK
   7.813    8.908 ^ g_lane[1].u_lane.u_signal_sram.u_macro/A_DOUT[31]
   9.666 ^ g_lane[1].u_lane.u_accumulator.signal_read_word[31]$_DFF_P_/CLK
  -0.314    9.093   library setup time
            0.186   slack (MET)

The macros' inputs keep more than 0.3 ns of setup. Their worst hold, +0.083 ns at lane 0's signal
SRAM ``A_ADDR[4]``, is the block's worst hold: the early macro clock helps there, but the macro
asks 0.295 ns of hold at the fast corner.

Worst paths of 1.3
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
     - Launch, capture (ns)
   * - Setup, slow corner
     - +0.186
     - lane 1 signal SRAM ``A_DOUT[31]`` to ``signal_read_word[31]``
     - 1.09, 1.33
   * - Accumulate loop, slow / fast
     - +1.806 / +5.516
     - lane 0 ``sum_word`` to ``sum_word`` (``make loop-slack``)
     - \-
   * - Hold, fast corner
     - +0.083
     - lane 0 ``read_address[4]`` to its signal SRAM's ``A_ADDR[4]``
     - 0.60, 0.48
   * - Hold of the accumulate loop, fast corner
     - +0.190
     - lane 0 ``sum_word[46]`` to ``sum_word[44]`` (scan input)
     - 0.60, 0.66

No RTL change was made. After layout at the grade's period no statistics or lane path is
within 0.3 ns of failing, so no report showed a path that placement and the trees cannot close,
and the accumulate loop stays one cycle with 1.8 ns to spare.

Power
-----

``make power-breakdown`` on each run's power table:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.2 at 103 MHz (run 16)
     - 1.2 at 120 MHz
     - 1.3 at 120 MHz
   * - SRAM macros
     - 32.655
     - 38.038
     - 38.036
   * - Flip-flops and the lockup latch
     - 16.911
     - 19.698
     - 19.692
   * - Clock gates
     - 0.126
     - 0.147
     - 0.162
   * - Clock tree buffers and inverters
     - 5.222
     - 6.083
     - 5.470
   * - Logic
     - 3.268
     - 3.806
     - 3.701
   * - Total
     - 58.182
     - 67.772
     - 67.061

1.3 draws 0.559 nJ a cycle against 0.565 nJ for 1.2 at 103 MHz, and the goal of 68.7 mW is met
with 1.64 mW to spare. The static drop of 1.3 is 3.55 mV on VDD and 1.92 mV on VSS
(1.2: 3.65 mV), with the worst point and its cause as given under H and J above.

Decks
-----

The kit's whole DRC deck with its extra rules passed on the 1.3 GDS (1,184 s,
``signoff/azimuthal_integrator_full_drc.toml -D layout=build/grade/layout``). The density rules
(``signoff/azimuthal_integrator_density.toml``) passed on every layer that the block draws, and
only the chip's TopMetal2 rule fails, as in 1.2:

::

    Activ      Density % = 35.21%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 37.27%  [Min = 35.00%,  Max = 60.00%]
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Sign-off of the four levels (run 18)
------------------------------------

``make signoff`` on a clean clone of commit f7dc051, with ``build`` linked to an empty folder:

::

    chains       3 side by side in 586 s
    signoff      passed      997 s  SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels
    signoff      passed      928 s  SIGNOFF PASS azimuthal_integrator_eco: 32 passed; not applicable: rebuilt, levels
    signoff      passed      929 s  SIGNOFF PASS azimuthal_integrator_power: 32 passed; not applicable: rebuilt, levels
    signoff      passed      899 s  SIGNOFF PASS azimuthal_integrator_120: 32 passed; not applicable: rebuilt, levels
    loop-slack   passed        2 s  slow loop worst 1.806; slow block worst 0.186; fast loop worst 5.516; fast block worst 2.458
    == make signoff: the four levels took 1001 s side by side

Each level passed its record check, 1.3 against the row that run 17 wrote, and every project
script passed on every level. The routed DEF and GDS of 1.0, 1.1 and 1.2 equal those of run 16
byte for byte, and those of 1.3 equal layout B. The whole run took 26.6 minutes. The release run of the 1.3 configuration
(``signoff run signoff/azimuthal_integrator_120.toml --release -j 8``) then passed with nothing
open in 500 s, and ``.ci/run`` passed on another clean clone of the commit with an empty home:
``ci: 15 passed, 0 failed`` in 261 s.

What went wrong and what was not checked
----------------------------------------

- The first form of the 1.3 views' period was a make export. Since ``RELEASE`` defaults to 1.3,
  it reached every recipe of a plain make call, and one call synthesized the 1.0 netlist at
  8.33 ns. The pins of the 1.0 floorplan, which 1.2 and 1.3 copy, then moved, which is how it
  was seen. The variable is now set only by the 1.3 synthesis rule, the 1.3 settings, the 1.3
  view recipes and the 1.3 configuration, and make takes it out of every other recipe's
  environment. After the fix the 1.0 netlist and floorplan DEF, and the 1.2 synthesis netlist
  and routed DEF rebuilt in the working tree, equal run 16's byte for byte.
- The first whole sign-off of 1.3 failed frozen, because the working tree's 1.2 layout was that
  of a later trial of run 14 and not the release. Rebuilt, it equals run 16's DEF, and frozen
  passes against it.
- ``chip_spef.txt`` of the 1.3 views failed on a port net whose wire capacitance differed from
  the block alone by 1.7e-6 fF, the rounding of two sums of the same segments. The check now
  allows 1e-5 fF.
- Layouts A to J were judged by the power, slack and clocks checks alone, and H and J by ir too.
  Only B went through the whole sign-off.
- Scan capture is not simulated, as in 1.2.
