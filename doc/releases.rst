===============
Release history
===============

The azimuthal integrator was first released as 1.0, a flat hard macro in IHP SG13G2 at 103 MHz
in an outline at 56% starting utilization. Every later release keeps its function and ports.
Release 1.1 is an ECO on the routed 1.0 layout, 1.2 the 1.1 RTL laid out again for lower power,
1.3 the 120 MHz grade of 1.2, 1.4 release 1.2 in an outline 15% smaller, 1.5 the base of 1.4 with
spare cells for metal-only fixes, and 1.6 the first metal revision of 1.5, which adds the
``STATUS`` register. Release 1.7 is the 512-bin derivative of 1.6, a block of its own with the
ports of 1.6, and 1.8 is 1.7 with lower power in the same outline. How each release is built from
the current checkout is described in `Building and releasing <building.rst>`_.

The power analysis of the sign-off took each enable pin of a memory as an independent signal, and
in releases 1.0 to 1.7 each port of a lane memory had two enable pins on one net, so every access
was counted at the square of its enable's duty. Counted at their duty, by the rule of the
specification, section Power count, every release draws more (run 27), and releases 1.2 to 1.8
miss their power goals. They are therefore not signed off: their sign-off runs give SIGNOFF OPEN
with the power goal alone in ``signoff/pending``. Releases 1.0 and 1.1 have no power goal and stay
signed off.

.. list-table::
   :header-rows: 1

   * - Release
     - Goal, mW
     - As released, mW
     - At the memories' duty, mW (run 27)
     - Signed off
   * - 1.0
     - none
     - 64.42
     - 78.90
     - yes
   * - 1.1
     - none
     - 64.44
     - 78.92
     - yes
   * - 1.2
     - 59.0
     - 58.18
     - 72.66
     - no
   * - 1.3 (120 MHz)
     - 68.7
     - 67.06
     - 83.92
     - no
   * - 1.4
     - 59.0
     - 58.01
     - 72.49
     - no
   * - 1.5
     - 59.0
     - 58.95
     - 73.43
     - no
   * - 1.6
     - 59.0
     - 58.95
     - 73.43
     - no
   * - 1.7
     - 59.0
     - 63.26
     - 69.63
     - no
   * - 1.8
     - 59.0
     - 65.19 (run 28)
     - 65.19
     - no

The supply figures for a chip, the power while a frame streams, are given in the integration
notes, section Supply figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Change
   * - 1.0
     - caae4c8
     - 11
     - first release at 103 MHz
   * - 1.1
     - 2567de1
     - 12
     - ECO on the routed 1.0 layout, frame number on bits ``[63:61]`` of every profile beat
   * - 1.2
     - 5642f05
     - 16
     - the 1.1 RTL laid out again with clock gating at 103 MHz
   * - 1.3
     - f7dc051
     - 18
     - the 120 MHz grade of 1.2
   * - 1.4
     - d088bea
     - 20
     - release 1.2 in a compact outline at 65% starting utilization
   * - 1.5
     - b2558e9
     - 22
     - release 1.4 with 48 islands of spare cells
   * - 1.6
     - 1aa3eea
     - 24
     - first metal revision of 1.5, with the ``STATUS`` register
   * - 1.7
     - 116d530
     - 25 and 26
     - 512-bin derivative of 1.6 in its own outline
   * - 1.8
     - e339d01
     - 27 to 29
     - 1.7 with each memory access on one switching pin and lower power, in 1.7's outline

The results of releases 1.6 and 1.8 against their targets are given in the README.

Release 1.8
===========

Release 1.8 is release 1.7 with lower power, with the function, ports, registers, pins, outline,
macro arrangement, grid and spare islands of 1.7, and ``ID`` 0x415A_3501. Each lane memory's read
port holds ``A_REN`` high and its write port ``B_WEN`` high, with the enables on ``A_MEN`` and
``B_MEN``, so that the analysis counts each access at its duty. Two patches then load registers
only on the cycles that carry their data: the lanes' forwarding copies (from 69.88 to 67.40 mW at
the routed layout) and the pixel words that the dispatcher sends to each lane (to 65.11 mW). A
third, which loaded every accumulator stage only when it carried work, cost 0.25 mW in its clock
tree and is kept in ``bins512_power/trials`` and not released. The sources are 1.7's with the
patches of ``bins512_power/`` (``make bins512-power-source``), the settings stand in
``flow/bins512_power_settings.tcl``, and the configuration is
``signoff/azimuthal_integrator_bins512_power.toml`` on the specification's limits of 1.8.

Release 1.8 is not signed off. Its recorded sign-off (run 28) passed 29 checks, with the ports,
pins and outline frozen against the routed 1.7 layout, and the goals are open because the
workload power is 65.19 mW against 59.0 mW. The memory accesses that the function needs take
41.8 mW of it, and the flip-flops, trees and logic 23.0 mW, 5.6 mW more than the goal leaves them.
The kit's whole DRC deck with the extra rules finds no marker on the 1.8 GDS, and its density
rules pass on every layer that the block draws (run 30); both are part of the 1.8 level of
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (run 28)
     - Release 1.7 (runs 25 and 27)
   * - Workload power, at the memories' duty
     - 65.19 mW
     - 69.63 mW
   * - Supply figure (frame 1)
     - 73.81 mW
     - 77.94 mW, the analysis with the frame's own correction
   * - Energy of the workload run
     - 31.94 uJ
     - 34.11 uJ
   * - Setup, func, slow corner; hold, fast corner
     - +1.617 ns, +0.089 ns
     - +1.587 ns, +0.095 ns
   * - Static drop, VDD and VSS
     - 1.50 and 1.51 mV
     - 1.70 and 1.51 mV
   * - Mean ``core_clk`` arrival, slow corner; skew
     - 2.035 ns, 0.192 ns
     - 1.717 ns, 0.182 ns
   * - Loop slack, slow and fast corner
     - 2.158 and 6.560 ns
     - 2.437 and 6.635 ns
   * - Throughput, holdoff
     - 2.985 contributions a cycle, 505 cycles
     - the same
   * - Cells, synthesized and routed
     - 22,296 and 28,998
     - 22,060 and 28,639
   * - Density, Metal1 and Metal2; whole DRC deck
     - 35.56% and 35.11% (run 30); no marker
     - 35.40% and 35.28% (run 25); no marker

Release 1.7
===========

Release 1.7 is the function of release 1.6 at 512 bins, 64 radial by 8 sectors, for a detector
head of 0.25 Mpixel. Base bins from 512 up are invalid and counted in ``INVALID_COUNT``, a profile
has 64 beats, the merge sweeps 512 words and ``ID`` reads 0x415A_3501. The lanes and the merge use
the kit's 512-word memories (six ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and one
``RM_IHPSG13_1P_512x64_c2_bm_bist``), and the block has an outline of its own, 1,892.64 x
1,270.08 um, derived at 65% from its first netlist and fixed from then on. Ports, clocks, port
budgets, modes, resets, scan and clock gating are those of 1.6. The sources are the 1.6 sources
with the new wrappers of ``bins512/files/`` and the patches of ``bins512/`` (``make
bins512-source``), the settings stand in ``flow/bins512_settings.tcl``, which start from those of
1.5, and the configuration is ``signoff/azimuthal_integrator_bins512.toml`` with the derivative's
limits. Of the three macro arrangements that were placed and globally routed (``make
bins512-trials``), the release takes the one with lane 2 as a third pair of macros in the
south-west and the single-port macro in the south-east, the only one whose global route had no
overflow.

.. image:: images/bins512.png
   :width: 600
   :alt: routed layout of release 1.7: lanes 0 and 1 as macro pairs along the north edge, lane 2
         as a pair in the south-west, the single-port SRAM in the south-east under the merge
         and the statistics unit, the dispatcher column to the west

The picture is the routed layout of release 1.7, drawn by ``flow/picture.tcl`` in ``make
bins512-layout`` (run 26).

Release 1.7 is not signed off. Its recorded sign-off (run 25, ``signoff run
signoff/azimuthal_integrator_bins512.toml``, recorded at commit 03d928c) gave SIGNOFF OPEN. 29 checks
passed, and the goals are open because the workload power is 63.26 mW against the goal of
59.0 mW. The miss stands in ``signoff/pending`` with its figure and cause. The workload runs its
two frames in 50,450 cycles against 67,020 in 1.6, for 31.0 uJ against 38.4 uJ a run, so less
energy is spread over far fewer cycles, and layout moved the power by under 0.1 mW. The SRAM
macros take 35.82 mW of it, the flip-flops 18.60 mW and the clock tree 4.85 mW. Release 1.7 is
commit 116d530. The ``make signoff`` of the eight levels from a clean checkout of it (run 26)
gave SIGNOFF PASS for 1.0 to 1.6 and SIGNOFF OPEN for 1.7 with only the power goal open, every
project script passing, and the layouts of 1.0 to 1.6 equal to their checksums, in 65 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (run 25)
     - Release 1.6 (runs 21 and 23)
   * - Die
     - 1,892.64 x 1,270.08 um (2,403,804 um2)
     - 2,331.84 x 1,561.14 um (3,640,329 um2)
   * - Workload power
     - 63.26 mW, not met (goal 59.0 mW)
     - 58.95 mW
   * - Setup, func, slow corner
     - +1.587 ns
     - +1.508 ns
   * - Hold, fast corner
     - +0.095 ns
     - +0.081 ns
   * - Static drop, VDD and VSS
     - 1.70 and 1.51 mV
     - 1.31 and 1.29 mV
   * - Mean ``core_clk`` arrival, slow and fast corner
     - 1.717 and 0.723 ns
     - 1.854 and 0.824 ns
   * - Loop slack, slow and fast corner
     - 2.437 and 6.635 ns
     - 2.642 and 6.658 ns
   * - Throughput, holdoff
     - 2.985 contributions a cycle, 505 cycles (limit 528)
     - 2.987 contributions a cycle, 1,017 cycles (limit 1,040)
   * - Cells, synthesized and routed
     - 22,060 and 28,639
     - 22,279 and 29,178
   * - Coverage, lines and branches
     - 99.7% and 99.4%
     - 99.7% and 99.0%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Planted faults
     - 13 of 13, all of the derivative
     - 13 of 13

The surviving mutant holds the single-port memory's read enable at 1 in its wrapper, which no port
can see, because the merge and the statistics unit never use the memory in the same cycle (design
review, section Equivalent mutants). The rtl check proved the routed netlist equal to
the RTL with 231 of 17,274 compare points resting on 20,000 random cycles. The fill of 1.4 left
Metal1 and Metal5 under the kit's 35% on the 1.7 GDS, so the derivative's fill squares stand
closer (Metal1 35.40%, Metal5 39.10%), and the whole DRC deck with the kit's extra rules is
clean on that GDS.

Release 1.6
===========

Release 1.6 is the first metal revision of release 1.5 (run 23 in ``runs/``). It adds the
read-only ``STATUS`` register at 0x18 (bit 0 saturation seen, bit 1 last profile saturated,
kept in the core domain and cleared by a core reset only) and sets the revision byte of ``ID``
to 0x02, as a change in Metal1 to Metal5 and Via1 to Via4 alone. 33 spare cells of four islands
are rewired by ``eco/status/status_metal.tcl``, with no cell added, removed, moved or resized.
The source and test changes are the patches of ``eco/status/``, applied after those of 1.1 to a
copy of the sources (``make metal-source``). The configuration
``signoff/azimuthal_integrator_metal.toml`` holds the base layers, TopVia1, TopMetal1, ports,
pins, pin order and outline to the routed 1.5 DEF, and proves the routed netlist against a
synthesis of the patched sources and against the patched RTL. The masks that change are Via1 to
Via4 and Metal2 to Metal5, the LEF is that of 1.5, and the two status wires of about 2 mm keep
more than 7 ns of slack.

Release 1.6 is commit 1aa3eea (run 24). ``make signoff`` from a clean checkout of that commit
built 1.0, the 1.1 ECO, 1.2, 1.3, 1.4, 1.5 and the 1.6 change with the dry run, and gave SIGNOFF
PASS for all seven levels (31 checks for 1.0, 32 for each of the others), each held to its
recorded figures, with every project script passing on each. The sign-off command's release run
of the 1.6 configuration (``signoff run signoff/azimuthal_integrator_metal.toml --release``)
passed with nothing open in 606 s on eight cores, and CI (22 steps) passed on a clean clone with
an empty home in 502 s. The figures of 1.6 come from runs 23 and 24.

.. image:: images/change.png
   :width: 600
   :alt: the spare cells and wires of the 1.6 change among the macros: two islands by the
         profile output at the east, two by the register bank at the south-west, and the two
         long status wires between them along the south

The picture shows the cells and wires of the 1.6 change alone. It was drawn by ``make
metal-picture`` (``build/metal/layout/final_change.png``, from ``flow/metal_picture.tcl``) in
run 23.

The results of release 1.6 against its targets, as released (runs 21 to 24). Its power counted
at the memories' duty is 73.43 mW (run 27), which misses the goal.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.6
     - Run
   * - ``STATUS`` and ``ID``
     - 1.6: ``STATUS`` at 0x18 (saturation seen, last profile saturated), ``ID`` 0x415A_4902,
       in metal alone
     - every read against the model, stalls on saturated and clean last beats read inside, at
       the taking edge and after, both resets alone, every word from 0x00 to 0xFC; 8 planted
       status faults caught
     - bench, sign-off faults, run 23
   * - Metal-only change
     - 1.6: no cell added, removed, resized or moved; base layers, TopVia1 and TopMetal1 held
     - 0, 0, 0, 0; 67 nets rerouted; 13 of 43 GDS layers differ (Via1 to Via4, Metal2 to Metal5
       with their fill), none held; 33 spares used, 975 left
     - sign-off frozen, ``make metal-masks metal-spares``, run 23
   * - Die area
     - 1.4 to 1.6: 3,620,000 to 3,675,000 um2, 65% starting utilization at 1.5:1; 1.0 to 1.3:
       56%
     - 3,640,329 um2 (2,331.84 x 1,561.14 um), the cells of 1.5
     - sign-off goals, run 21 and 23
   * - Workload power
     - at most 59.0 mW at 103 MHz (goal of 1.2 and 1.4 to 1.6)
     - 58.95 mW (58.946), as the sign-off counts SRAM accesses; 73.2 mW with the enables on
       one net counted once (see Open)
     - sign-off power and goals, runs 21 and 23; ``make sram-power``
   * - Setup, both modes, every corner, 5% OCV
     - slack of 0 or more, 0.29 ns uncertainty
     - +1.508 ns (func, slow corner); new paths +3.426 ns or more
     - sign-off slack, ``make status-paths``, runs 21 and 23
   * - Hold, both modes, every corner
     - slack of 0 or more, 0.05 ns uncertainty
     - +0.081 ns (func and shift, fast corner); new paths +0.312 ns or more
     - sign-off slack, ``make status-paths``, runs 21 and 23
   * - Static IR drop
     - at most 3% a rail; 1.4 to 1.6: at most 5 mV a rail, the block's share
     - 1.31 mV on VDD, 1.29 mV on VSS
     - sign-off ir and goals, ``make metal-ir-worst``, runs 21 and 23
   * - SRAM read paths and accumulate loops, reported apart
     - worst read path of each SRAM with the clock arrivals; loop slack at both corners
     - as 1.5: reads +1.613 to +1.866 ns, hold +2.297 ns or more at the fast corner; loop
       2.642 ns slow, 6.658 ns fast (block 1.508 and 3.821)
     - ``make path-classes``, ``make loop-slack``, runs 22 and 23
   * - Clock trees
     - clock-pin slew at most 150 ps (typical), port registers within 300 ps of the mean
       (500 ps with macros); 1.5: mean ``core_clk`` arrival at most 1.8 ns, skew and port skew
       no worse than 1.4's
     - the tree of 1.5: 1.854 ns, skew 0.316 ns, port skew 0.144 ns, 127 ps; not met (see Open)
     - sign-off clocks, runs 21 and 23
   * - Spare cells
     - islands in every region with logic, each gate input tied and output open, each spare
       flip-flop on its region's clock and in a chain; distances of the specification
     - 33 used in islands 01, 03, 05 and 12, the rest as 1.5 (48 islands, 1,008 cells)
     - ``make spares-check``, ``make metal-spares``, runs 21 and 23
   * - Throughput
     - at least 2.97 contributions a cycle with the workload's table
     - 2.987
     - bench run workload, runs 21 and 23
   * - Frame turnaround
     - at most 1,040 cycles of holdoff, for frames of 32,768 cycles or more with the profile
       stream stalled for at most 2,048
     - 1,017 cycles at the condition's bound
     - bench run workload, runs 21 and 23
   * - Frame number
     - bits ``[63:61]`` of every beat, 0 after a core reset, one more a profile, error frames
       counted
     - checked on every beat of every run and in gate-level simulation of the 1.6 netlist
     - bench, gatesim, runs 21 and 23
   * - Cells
     - about 30,000 (sign-off size limit 60,000)
     - 22,279 synthesized from the 1.6 sources (``files.synth``), 29,178 routed, those of 1.5
     - sign-off size and placement, runs 21 and 23
   * - Ports, pins, abstract
     - 1.5: the ports, pin shapes, pin order and outline of 1.4; 1.6: those of 1.5
     - held by sign-off's frozen check against the routed 1.5 layout; LEF equal to 1.5's,
       antenna figures included
     - sign-off frozen, ``make lef-compare``, runs 21 and 23
   * - DRC, LVS, antennas, routing
     - clean, no waiver
     - clean, the kit's extra rules included
     - sign-off drc, lvs, antenna, routing; the whole deck on the 1.5 and 1.6 GDS, runs 22 and
       24
   * - Density
     - the kit's density rules
     - met on every layer that the block draws (Activ 36.15%, Metal1 36.40%, Metal5 35.16%);
       TopMetal2 is the chip's
     - density rules on the 1.5 and 1.6 GDS, runs 22 and 24
   * - Equivalence
     - 1.5: the netlist equal to the 1.1 RTL; 1.6: to the 1.6 RTL and its synthesis
     - proved against both (sign-off equiv and rtl), and by ``make metal-equiv-final`` after it
       failed on a copy with one multiplexer's inputs swapped
     - runs 21 and 23
   * - Coverage
     - 90% of lines and branches
     - 99.7% of lines, 99.0% of branches
     - sign-off coverage, runs 21 and 23
   * - Mutants
     - 85% of all, 70% in control
     - 30 of 30, 20 of 20
     - sign-off mutants, runs 21 and 23
   * - Planted faults
     - each caught by its named run
     - 13 of 13, eight of them in the status
     - sign-off faults, runs 21 and 23
   * - Scan
     - eight chains, 25 MHz shift
     - the chains of 1.5, traced again in the 1.6 database; shift simulated on the routed 1.6
       netlist; hold in shift +0.081 ns
     - ``make metal-scan-shift``, ``make spares-scan-shift``, sign-off slack, runs 21 and 23

Release 1.5
===========

Release 1.5 is the production base of release 1.4 (run 21 in ``runs/``). It keeps the 1.4
netlist, outline, pins, pin order, macro places and strap plan, and adds 48 islands of spare
cells (1,008 cells, 2.7% of the cell area), placed after global placement, so that a functional
fix found in chip verification or on the bench can be made by changing metal alone. Each island
holds two scan flip-flops on the clock tree and in the scan chains, ties, 14 gates and an antenna
diode. 99% of the logic has a spare of every gate kind within 167 um. A metal-only stage
(``flow/metal_eco.tcl``) rewires spares on a copy of the routed database. Its dry run, two spare
inverters put in series into a net of the lane band, passed sign-off's frozen check with the
base layers kept, and its equivalence. Sign-off's frozen check holds the ports, pin shapes, pin
order and outline to the routed 1.4 layout, the floorplan check holds the macros and straps to
1.4's, and a spare check holds the routed layout to the spare plan.

The core tree's trunk was not mended. Naming its cells took the weak ones out of the 1.4 trunk,
but the tree builder's result varied by 0.5 ns and 1.7 mW between placements that differ by an
island, and the release keeps the tree settings of 1.4 for the power goal (see Open items). The
settings stand in ``flow/spares_settings.tcl`` and the configuration in
``signoff/azimuthal_integrator_spares.toml``.

Release 1.5 is commit b2558e9 (run 22). ``make signoff`` from a clean checkout of that commit
built 1.0, the 1.1 ECO, 1.2, 1.3, 1.4 and 1.5 with the dry run of the metal-only change, and gave
SIGNOFF PASS for 1.0, 1.2, 1.3, 1.4 and 1.5 (31, 32, 32, 32 and 32 checks), each held to its
recorded figures, with every project script passing on each. The 1.1 sign-off run was killed
there when the machine ran out of memory, with the density and DRC decks of the 1.5 GDS started
beside it, and passed (32 checks, its scripts too) when run again alone on the same build. The
1.0 to 1.4 layouts and GDS equal those of runs 16, 18 and 20 byte for byte, and 1.5's equal run
21's. The figures of 1.5 come from runs 21 and 22. The sign-off command's release run of the 1.5
configuration (``signoff run signoff/azimuthal_integrator_spares.toml --release``) passed with
nothing open in 639 s on eight cores. The commits that followed it, before the work on 1.6,
changed documents, pictures and tool notes only.

.. image:: images/spares.png
   :width: 600
   :alt: the 48 spare-cell islands of release 1.5 among the macros

The picture shows the spare islands of release 1.5 alone. It was drawn with the routed layout
of the README by ``make spares-layout spares-picture`` (``build/spares/layout/final.png`` and
``final_spares.png``, from ``flow/picture.tcl`` and ``flow/spares_picture.tcl``) in run 21.

The results of release 1.5 are given below against the targets of the README's table, whose
specification column applies to both releases.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.5
     - Run
   * - ``STATUS`` and ``ID``
     - \-
     - bench, sign-off faults, run 23
   * - Metal-only change
     - the dry run: 0 cells, 6 nets, +7.772 ns through it
     - sign-off frozen, ``make metal-masks metal-spares``, run 23
   * - Die area
     - 3,640,329 um2, 64.97% at the floorplan, 66.97% routed with the spares
     - sign-off goals, run 21 and 23
   * - Workload power
     - 58.95 mW (58.955): SRAMs 32.65, flip-flops 17.36, clock trees and gates 5.68, logic
       3.26; the spares take 0.94 mW of it
     - sign-off power and goals, runs 21 and 23
   * - Setup, both modes, every corner, 5% OCV
     - +1.508 ns
     - sign-off slack, ``make status-paths``, runs 21 and 23
   * - Hold, both modes, every corner
     - +0.081 ns
     - sign-off slack, ``make status-paths``, runs 21 and 23
   * - Static IR drop
     - 1.31 and 1.29 mV
     - sign-off ir and goals, ``make metal-ir-worst``, runs 21 and 23
   * - SRAM read paths and accumulate loops, reported apart
     - reads +1.613 to +1.866 ns, hold +2.297 ns or more at the fast corner; loop 2.642 ns
       slow, 6.658 ns fast (block 1.508 and 3.821)
     - ``make path-classes``, ``make loop-slack``, runs 22 and 23
   * - Clock trees
     - mean register arrival 1.853 ns (slow), skew 0.323 ns, port skew 0.150 ns, worst
       clock-pin slew 127 ps; not met (see Open items)
     - sign-off clocks, runs 21 and 23
   * - Spare cells
     - 48 islands, 1,008 cells (96 flip-flops, four on ``reg_clk``); 99% of the logic within
       167 um of every gate kind, largest 296 um; flip-flops within 314 um (``core_clk``) and
       222 um (``reg_clk``)
     - ``make spares-check``, ``make metal-spares``, runs 21 and 23
   * - Throughput
     - 2.987
     - bench run workload, runs 21 and 23
   * - Frame turnaround
     - 1,017
     - bench run workload, runs 21 and 23
   * - Frame number
     - as 1.6: checked on every beat of every run and in gate-level simulation
     - bench, gatesim, runs 21 and 23
   * - Cells
     - 22,251 synthesized (the 1.2 netlist), 29,178 routed with the spares, trees and repairs
     - sign-off size and placement, runs 21 and 23
   * - Ports, pins, abstract
     - held against the routed 1.4 layout; macros and straps held by the floorplan check; LEF
       equal to 1.4's but for 138 pins' antenna figures
     - sign-off frozen, ``make lef-compare``, runs 21 and 23
   * - DRC, LVS, antennas, routing
     - clean, the kit's extra rules included
     - sign-off drc, lvs, antenna, routing; the whole deck on the 1.5 and 1.6 GDS, runs 22 and
       24
   * - Density
     - met on every layer that the block draws, with fill (Activ 36.15%, Metal1 36.40%, Metal5
       35.27%); TopMetal2 is the chip's
     - density rules on the 1.5 and 1.6 GDS, runs 22 and 24
   * - Equivalence
     - proved with the clock gates as enables, the spares in
     - runs 21 and 23
   * - Coverage
     - as 1.6: 99.7% of lines, 99.0% of branches
     - sign-off coverage, runs 21 and 23
   * - Mutants
     - as 1.6: 30 of 30, 20 of 20
     - sign-off mutants, runs 21 and 23
   * - Planted faults
     - 8 of 8, three of them in the frame number
     - sign-off faults, runs 21 and 23
   * - Scan
     - eight chains of 644 and 643 with the spare flip-flops, one lockup latch, every clock
       gate on ``scan_en``; shift simulated on the routed 1.5 netlist after it failed on a copy
       with one inferred gate's test enable tied low; hold in shift +0.081 ns at the fast corner
     - ``make metal-scan-shift``, ``make spares-scan-shift``, sign-off slack, runs 21 and 23

Release 1.4
===========

Release 1.4 is a compact derivative of release 1.2 (run 19 in ``runs/``). It keeps the 1.2
netlist, with its function, ports, clocks, port budgets, modes, scan and clock gating, in an
outline of its own at 65% starting utilization and 1.5:1, with new pins, macro places, power
grid and abstract. The floorplan stage measured the first 1.4 scan netlist (479,602 um2 of cells
after the clock gates were joined) and fixed the core at 4,830 sites by 409 rows, 2,318.40 x
1,546.02 um, with a die of 3,640,329 um2, 15% less than 1.2's. The lane pairs stay along the
north edge, the single-port SRAM stands flush with the south edge with the statistics unit east
of it, and the gap between lanes 0 and 1 is closed to routes. Each interface keeps its edge and
the order and layers of its pins, spread over new spans. The TopMetal1 straps are placed from the
floorplan, so that every strip of rows has a strap of each net near each end, and the worst
static drop fell from 3.65 to 1.32 mV. It draws 58.01 mW in the workload, closes with +1.557 ns
of setup and +0.070 ns of hold, and met every target with no RTL change. The settings stand in
``flow/compact_settings.tcl`` and the configuration in
``signoff/azimuthal_integrator_compact.toml``.

Release 1.4 is commit d088bea (run 20). ``make signoff`` from a clean checkout of that commit
built 1.0, the 1.1 ECO, 1.2, 1.3 and 1.4 and gave SIGNOFF PASS for all five configurations, each
held to its recorded figures, with every project script passing on each. The 1.0 to 1.3 layouts
and GDS it built equal those of runs 16 and 18 byte for byte, and the timing models of every
release, now compared in both modes, agree with the routed block within 11 ps at every port. The
figures of 1.4 come from runs 19 and 20. The sign-off command's release run of the 1.4
configuration (``signoff run signoff/azimuthal_integrator_compact.toml --release``) passed with
nothing open in 496 s on eight cores. The commits that followed it, before the work on 1.5,
changed documents only.

Releases 1.0 to 1.3
===================

Release 1.3 is commit f7dc051 (run 18), the 120 MHz grade of release 1.2. It has the same
sources, clock gating, outline and pins, synthesized and laid out again at a ``core_clk`` period
of 8.3333 ns (67.06 mW, +0.186 ns of setup, +0.083 ns of hold). Release 1.2 is commit 5642f05
(run 16), the 1.1 RTL laid out again for lower power with clock gating at 103 MHz (58.18 mW).
Release 1.1 is commit 2567de1 (run 12), an ECO on the routed 1.0 layout that drives the frame
number on bits ``[63:61]`` of every profile beat. Release 1.0 is commit caae4c8 (run 11).

Closed work
===========

Release 1.0 closed the RTL (frozen), its reference model and the testbench, constraints for both
modes, synthesis, floorplan, power grid, scan, placement, clock trees, routing, GDS, the hand-off
views, the whole sign-off and the release bars of 1.0. Release 1.1 closed the frame number ECO
with its patches, directed run, planted faults, netlist change, placement, routing, views,
sign-off of both levels and the release bars of the ECO configuration, and the reading of the
block's SPEF under a chip hierarchy. Release 1.2 closed the power recovery with its clock gating,
scan, clock trees, layout in the frozen outline and pins, views, sign-off and the release bars of
its configuration.

Release 1.3 closed the 120 MHz grade with its measurement of the 1.2 layout at 120 MHz, synthesis
and layout at the grade's period, clock trees, SRAM read and loop reports, views, LEF comparison,
power goal, the sign-off of all four levels and the release bars of its configuration. Release
1.4 closed the compact derivative with its outline from the first netlist, three arrangements and
four channel trials judged at placement and global route, pins in the order and layers of 1.2,
strap plan, power and drop goals, sign-off and the record of its figures.

Release 1.5 closed the spare cells with their plan, placement, ties, clocks and chains, the spare
check, the base-layer fill rule, the metal-only stage and its dry run, the frozen pins, macros and
straps of 1.4, power and drop goals, views, sign-off and the record of its figures. Release 1.6
closed the metal revision with its source, bench and model patches, eight planted status faults,
mapping onto 33 spares, metal-only route, frozen base, equivalence with the patched RTL and its
synthesis, timing of the new paths and the long wires, mask list, spare list, views, sign-off and
the record of its figures. The timing models of every release are held in both modes to the
routed block within 20 ps. Every finding of the design review is closed but J7 and K9.

Open items
==========

The README lists the open items of the current releases. Those of earlier releases are given here in full, newest release first.

Release 1.6 keeps the core tree of 1.5 (design review K9), which a change in metal alone cannot
mend.

Scan capture is not simulated, so the status logic of 1.6 is checked in functional mode alone.
Three spare flip-flops in the chains now capture it in place of a tie low, so the chip's scan
patterns must be generated again from the 1.6 netlist (run 23).

The placement stage of 1.5 (``flow/spares.tcl``) still opens with a summary of its settings and
steps. It builds the frozen base, and was left as it is.

Release 1.4's static drop (1.32 mV) is taken with every TopMetal1 strap as an ideal source, as in
1.0 to 1.3. The drop along a strap between the chip's TopMetal2 crossings is the chip's, and the
integration notes ask for crossings at most 200 um apart (design review J7).

The core tree of release 1.5 misses its target. The mean ``core_clk`` register arrival is
1.853 ns at the slow corner against at most 1.8 ns, with 0.323 ns of skew and 0.150 ns of port
skew against 1.4's 0.183 and 0.105 ns (design review K9). The 1.4 trunk's ``sg13g2_inv_2``,
``sg13g2_inv_4`` and ``sg13g2_buf_2`` buffer the 1.4 mm wire from the south pin around the lower
macro row, which the tree builder sizes by load. Three attempts, each on another cause (naming
the tree's cells, sharper leaves, a smaller lead of the macro clocks), reached 1.82 to 1.88 ns on
one placement, but none met the skew of 1.4, and with the cells named the release's placement
gave 2.38 ns and 59.34 mW, over the power goal. The tree builder's result varies by 0.5 ns between
placements that differ by one island, its first branches wander around the macros, and the whole
tree is balanced to its latest, gated branch. The release keeps the 1.4 tree settings. An own
trunk through the closed gap was not built (run 21).

The spares take 0.94 mW, and release 1.5 draws 58.95 mW against its 59.0 mW goal. The largest
distance from a logic cell to a spare gate is 296 um, set by repair buffers in the gap before
lane 2, where no island may stand. The spares take 2.7% of the cell area, above the usual 1 to
2%, for 99% of the logic within 167 um. The second-nearest island, a long fix wire through the
antenna diode and the frame number change mapped onto two islands were not tried (run 21).

The global route of the 1.5 route stage is one edge over capacity at the corner of lane 0's
lower macro by the west column, where 1.4's probe was too. Detailed routing ends with no
violation (run 21).

The global-route probe of the 1.4 placement shows one edge over by one track at the south-east
corner of the west column, beside the strap pair at the end of its strip. The route stage's
global route after the trees has none, and detailed routing ends clean (run 19).

The static IR drop of 1.3 is 3.55 mV on VDD (1.2: 3.65 mV, 1.1: 3.42 mV), within the block's
5 mV share but with the grid of 1.0, which 1.4 replaced. The worst point lies in the strip
between the west core edge and lane 0's signal SRAM, at (310.8, 1311.2) um, among three buffers
of the clock trunk. The strip's Metal1 rails end at the SRAM's halo 83 um past the last VDD
strap, so its cells are fed from one side. Keeping cells out of the strip's dead end lowered the
drop to 2.88 and 3.23 mV, but the tree builder then built another tree, with 0.3 to 0.5 ns more
insertion delay and up to 0.54 mW more (run 17, layouts H and J), so it was not taken. The drop
stays within the 5 mV that the integration notes give the block.

The trunk of each tree is the tree builder's, from an ``sg13g2_buf_16`` at the root. An own trunk
of six taps, built by the tree stage with the builder below the taps, reached the taps' registers
1.70 to 2.52 ns after the pin in two attempts, against a mean of 1.49 ns for the builder's trunk,
and was dropped (run 17, layouts D and E).

Setup keeps +0.186 ns at 120 MHz, on the SRAM read paths, whose macro clocks run 0.24 to 0.34 ns
ahead of their read registers where the tree stage asks 0.5 ns. A lead of 0.8 ns gave +0.521 ns
but 2.17 ns of insertion delay, 11 to 13 levels and 0.12 mW more (run 17, layout F), and was not
taken.

The abstract of 1.3 has the pin shapes of 1.2, but 197 pins' antenna figures differ, since the
port buffers and the wiring behind the pins were placed anew (``core_clk`` now ends on 1.45 um2
of gate). The chip must check its wires to the block with the 1.3 figures.

The block's GDS carries filler shapes, which meet the kit's density rules on every layer but
TopMetal2, whose density is the chip's. The parasitics leave the floating fill out. On the 1.3
GDS Activ is at 35.21% against its minimum of 35% (1.2: 35.18%). On the 1.4 GDS, whose macros
cover more of the die, the large Metal1 fill squares stand closer (4.7 um in place of 5.2 um) to
keep Metal1 at 36.47%, and Metal5 is at 35.50%.

The ECO of 1.1 took the layout's timing as it was. No repair ran on the routed 1.0 database,
since the new paths met setup and hold with margin. ``m_prof_tready`` lost 0.65 ns of setup
slack to its three new loads (3.244 to 2.592 ns at the slow corner).

The frame number register met no mutant in the three draws. Its tests are the check of bits
``[63:61]`` on every beat, the frame number run and the three planted faults, and one hand
mutation of its enable survives as equivalent (design review).

The IR drop is fed over every TopMetal1 strap, the block's supply pins, so the chip's own drop
above them is not in it. The integration notes give the block's share of the limit.

The holdoff figure is the longest run of held-off cycles at the pixel port. A merge that started
up to about 40 cycles late could hide in the beats that the port takes before the sweep.

A lane's longest run of back-to-back contributions to one bin is 10, 6 and 4 cycles in lanes 0,
1 and 2, because the dispatcher gives each pixel to the lane with the most free credits. Longer
runs came only with stalls at the ports. Repeats at distances 2 to 4 and bursts at most four
cycles apart are long in every lane.

The wrap and lane idle tests rely on how the dispatcher picks a lane (by free credits, ties to the
lowest lane), which the specification leaves free.

The scan shift simulation checks shifting only. Capture is not simulated, so the clock gates'
function in capture is covered by the equivalence proofs at ``scan_en`` = 0 alone.

The front end of lane 2 is placed in the channels of lanes 0 and 1, since regions that kept each
lane in its own channel congested the placement (run 2).

OpenSTA reads each corner's timing model under a chip top (``chip_read.txt``), and each corner's
SPEF under the same top with ``read_spef -path`` after the chip's own nets at the block pins,
with coupling kept (``chip_spef.txt``). Every port net then equals the block alone (run 13,
release 1.0 views). Read first, or alone, the block's SPEF leaves the drivers of its port nets
partially annotated. The integration notes give the order. The chip top has no wires, and output
ports were compared by wire capacitance only.
