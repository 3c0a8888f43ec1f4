Trial placement
===============

The full design was taken from synthesis through floorplan, power grid, scan replacement,
global placement, scan stitching and detailed placement on the planned floorplan, with the
slow and fast corners loaded and clocks still ideal.

First attempt
-------------

The placement stage stopped on its own constraint check::

    Warning: There are 2 unconstrained endpoints.
      u_core_reset.stage_n$_DFF_P_/D
      u_reg_reset.stage_n$_DFF_P_/D
    FLOW FAILED: check_setup found gaps in constraints/azimuthal_integrator_func.sdc

The reset pins carried only a maximum delay, which binds nothing without an input delay, so
the first stage of each reset synchronizer was unconstrained. Each reset pin now has a zero
input delay on its own clock ahead of the maximum delay, and the check passes.

The early sign-off check then refused the placed DEF (ODB-0167, no via rule viaTop1Array). The
layout had read the kit's copy of the technology LEF, whose via rule names differ from the
platform's copy that sign-off reads. Synthesis and layout now read the platform's technology
and cell views, and the early check passes its sdc, constrained and exceptions items on the
placed DEF.

Lane regions
------------

Exclusive regions that kept each lane's cells in its own channel were tried before the run
below and dropped. The placer treats a region as a fence for every other cell, so repair
buffers, tie cells and scan-enable buffers that serve a lane were pushed out of it, and tie
cells of the mirrored macros landed on their far side. With regions, 7% of the die was
congested and setup slack was -1.28 ns. Without them the global route estimate showed no
congestion and setup slack was +1.30 ns. The cost is that the front end of lane 2 lies in the
channels of lanes 0 and 1. The read registers and the accumulate loop of every lane still sit
at their own macros.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2514.72 x 1678.32 um, aspect 1.498
   * - Starting utilization (scan netlist and macros)
     - 55.93%
   * - Utilization after repair
     - 56.55%
   * - Cells, cell area
     - 29,821, 537,834 um2
   * - Setup WNS, TNS (slow, ideal clocks)
     - +1.296 ns, 0
   * - Accumulate loop slack, lanes 0, 1, 2
     - 3.18, 3.14, 3.45 ns
   * - Hold WNS (fast, before the tree and hold repair)
     - -0.199 ns, from the sum registers into the SRAM write pins
   * - Scan
     - 5,046 scan flops in eight chains of 630 to 631, one lockup latch
   * - Equivalence of the placed netlist with the RTL
     - equivalent, scan enable held low

The worst setup paths are the SRAM read paths, as planned::

    g_lane[1].u_lane.u_signal_sram.u_macro/A_DOUT[15]          7.790   arrival
    g_lane[1].u_lane.u_accumulator.signal_read_word[15]/D      9.086   required
                                                               1.296   slack (MET)

Not checked in this run: the clock trees, routing, extracted parasitics and every sign-off
check after placement. The hold figure is before any clock tree and hold repair, and the SRAM
hold requirement is to be covered by clocking the macros early.
