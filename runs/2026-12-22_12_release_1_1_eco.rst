Release 1.1: frame number ECO on the routed 1.0 layout
======================================================

Release 1.1 drives the frame number modulo 8 on bits ``[63:61]`` of every profile beat. The
RTL of 1.0 stays as it is: the change is ``eco/frame_number_rtl.patch``, applied with the bench
and model patches to a copy of the sources in ``build/eco/source``, and the ECO is a stage on
the routed 1.0 database (``flow/eco.tcl``) with its own sign-off configuration
(``signoff/azimuthal_integrator_eco.toml``).

Where the new cells go
----------------------

The profile output register sits in the south-east corner (``m_prof_tvalid`` at
(2,491, 132) um, ``out_data`` between y = 109 and 220 um), beside the pins of ``m_prof_tdata[60:0]``
and ``m_prof_tready``. The pins of bits ``[63:61]`` are at y = 516 um on the east edge, and their
1.0 output buffers ``_0636_`` to ``_0638_`` stand next to them, fed by a tie-low net. The region
between, x = 2,250 to 2,527 um and y = 200 to 540 um, holds filler cells only. In 1.0 the worst
output of the east edge had 4.306 ns of setup slack against its 4.4 ns budget at the slow
corner, and ``m_prof_tready`` 3.244 ns.

The new flip-flops are therefore placed by the output buffers, so that the output path is a
flip-flop, the 1.0 buffer and the pin. The long wire falls on the enable path from
``m_prof_tready``, ``m_prof_tvalid`` and ``m_prof_tlast``, whose budget is internal.

.. image:: ../doc/images/eco_detail.png
   :width: 400
   :alt: east edge from the profile output register (bottom) to the pins of bits [63:61]
         (top right), with the new cells among filler cells

The picture (``make eco``, ``flow/eco_picture.tcl``, run 12) shows the window that holds the new
cells, up to the east edge, with their wires running through rows of filler cells.

Netlist change
--------------

The patched RTL was synthesized with the 1.0 script. The layout tool's own netlist update was
tried first (``tools/README.rst``, section ECO): it rewired 10,097 nets, removed 899 repair
buffers and put plain flip-flops in place of all 5,046 scan flip-flops, so it was not used.
``scripts/eco_patch.py`` derives the change instead. It takes the registers that the new
netlist adds and the output ports whose signal changed, and rebuilds their fan-in cones. A gate
of a cone whose function and inputs the layout already has is not built again. The synchronized
core reset (an AND-OR-invert of ``scan_mode``, ``core_rst_n`` and the synchronizer, then two
inverters) was found so, and each new gate takes it from the nearest existing copy with a free
load. From ``build/eco/layout/eco_changes.txt``::

    new cells 12
    changed ports 3: m_prof_tdata[61] m_prof_tdata[62] m_prof_tdata[63]
    moved connections 4
      _0636_/A from net6 to eco_m_prof_tdata_61_
      _0637_/A from net6 to eco_m_prof_tdata_62_
      _0638_/A from net6 to eco_m_prof_tdata_63_
      u_statistics.u_profile_output.out_data\[57\]$_DFFE_PP_/SCD from net5239 to eco_m_prof_tdata_63_
    removed cells 0:
    scan chain: frame_number[0] to [2] between out_data[54] and out_data[57]
    layout nets that gain loads 9: clknet_leaf_510_core_clk net1641 net4350 net4359 net5003 net5251 net5252 net667 net768

The twelve cells are the three frame number flip-flops, built as ``sg13g2_sdfrbpq_1`` scan
flip-flops, and nine gates (``nand3``, two ``nand2b``, ``and3``, two ``nor2b``, ``nor3``,
``xnor2``, ``nor2``). The flip-flops take their clock from ``clknet_leaf_510_core_clk``, the
nearest leaf of the ``core_clk`` tree with room under the fanout limit of 8, their scan enable
from the nearest leaf of the ``scan_en`` tree, and join chain 1 between two flip-flops of the
profile output register, which makes that chain 634 long. The tie-low net keeps its other load,
so no cell became dead.

Placement and routing
---------------------

Every 1.0 cell was locked. The fillers within 15 um of each new cell were taken out, the
legalizer placed the new cells (largest move 22.4 um from the targets), and the fillers that the
new cells left free were put back under their own names: 30 fillers gave way and 33 smaller
ones filled the gaps. The wires of the 23 touched nets were removed, and global and detailed
routing ran incrementally (under 2 s in all; the global router added 2 jumpers against antenna
violations). The router left no violation and check_antennas none. The whole stage takes 4 s
and the GDS with fill 100 s.

From ``build/eco/layout/eco_timing.txt`` (the layout tool's extraction, slow corner)::

    Endpoint: m_prof_tdata[63] (output port clocked by core_clk)
       1.562    1.562   clock network delay (propagated)
       0.546    2.108 ^ u_statistics.u_profile_output.frame_number[2]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       0.279    2.388 ^ _0638_/X (sg13g2_buf_1)
      -4.400    6.429   output external delay
                4.041   slack (MET)

    Startpoint: m_prof_tready (input port clocked by core_clk)
       4.400    5.913 ^ input external delay
       0.194    6.112 ^ input5003/X (sg13g2_buf_1)
       0.333    6.445 v eco_u_statistics__10019_/Y (sg13g2_nand3_1)
       0.417    6.862 v eco_u_statistics__10021_/Y (sg13g2_nand2b_1)
       0.323    7.185 ^ eco_u_statistics__10024_/Y (sg13g2_nor2b_1)
       0.235    7.420 v eco_u_statistics__10027_/Y (sg13g2_xnor2_1)
       0.273    7.693 ^ eco_u_statistics__10028_/Y (sg13g2_nor2_1)
                2.731   slack (MET)

The worst hold path through the new cells, at the fast corner::

    Endpoint: m_prof_tdata[62] (output port clocked by core_clk)
       0.637    0.637   clock network delay (propagated)
       0.173    0.809 v u_statistics.u_profile_output.frame_number[1]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       0.080    0.889 v _0637_/X (sg13g2_buf_1)
       0.000    0.718   output external delay
                0.171   slack (MET)

The port timing of the hand-off views (OpenROAD, sign-off's parasitics) gives the two setup
paths 4.131 and 2.592 ns at the slow corner. Before the ECO the layout's worst setup and hold
slack were those of 1.0, and after it they are unchanged, since no new path comes near them.

Goals of the ECO
----------------

The change is three flip-flops and the nine gates of their next state that the layout did not
have, so the ECO configuration bounds ``cells_added`` at 12 and ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0. Its nets are the twelve outputs of the new cells,
the nine layout nets that take a new load and the two that lose one (the tie-low net of bits
``[63:61]`` and the scan link that the flip-flops split), so ``nets_rerouted`` is bounded at
23. The frozen check keeps ports, pins, pin order, outline, placement and the clock tree, with
the three new flip-flops excepted as new sinks of the tree. Filler cells are not counted by the
placement check.

Results
-------

``make signoff`` ran on a clean clone of commit 2567de1 in an empty build folder. It rebuilt
1.0 from the committed RTL and scripts, signed it off, applied the ECO and signed that off, each
level's figures held to ``runs/signoff.csv`` by the record check::

    layout       passed      146 s
    views-1.0    passed      205 s
    signoff      passed      531 s  SIGNOFF PASS azimuthal_integrator: 31 passed; not applicable: frozen, rebuilt, levels
    loop-slack-1.0 passed        3 s  slow loop worst 2.912; slow block worst 1.542; fast loop worst 6.818; fast block worst 3.833
    scan-shift-final passed        1 s
    four-state   passed        0 s
    make signoff: 6 passed, 0 open, 0 failed
    eco          passed      109 s
    views        passed      192 s
    signoff      passed      571 s  SIGNOFF PASS azimuthal_integrator_eco: 32 passed; not applicable: rebuilt, levels
    loop-slack   passed        4 s  slow loop worst 2.912; slow block worst 1.542; fast loop worst 6.818; fast block worst 3.833
    eco-scan-shift passed        8 s
    eco-four-state passed        0 s
    eco-equiv    passed        6 s
    make signoff: 7 passed, 0 open, 0 failed

Two earlier runs of the same steps, at commits 6a7e9b9 (which recorded the figures of both
configurations in ``runs/signoff.csv``) and 8f198d9, gave the same verdicts and figures. The
commits between them change documents, the CI step list, one make macro and a comment.

The sign-off command's release run then read the same build::

    signoff run signoff/azimuthal_integrator_eco.toml --release -j 8 --out build/signoff/release
    PASS  drc          3 of 3 items passed, 513 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 38 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS azimuthal_integrator_eco: 32 passed; not applicable: rebuilt, levels

Its report gives ``release: true``. Nothing is pending. In the ECO configuration::

    PASS  frozen       7 of 7 items passed, 123 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 40 s

with ``cells_added`` 12, ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 0 and
``nets_rerouted`` 23. The equivalence step of the project proved the routed ECO netlist equal to
the patched RTL (``Verdict: EQUIVALENT (exit 0)``), as sign-off's equiv and rtl did. The whole
``make signoff`` took 30 minutes, which no longer fits CI's 20 together with its other steps, so
CI now runs the function checks of both configurations, the flow through placement with its
checks, and the ECO stage on the routed 1.0 layout with its equivalence and scan shift (4
minutes on a clean clone, 9 steps passed), and ``make signoff`` runs before each release.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 11)
     - 1.1
   * - Setup slack, worst (func, slow)
     - +1.542 ns
     - +1.542 ns
   * - Hold slack, worst (fast)
     - +0.091 ns
     - +0.091 ns
   * - ``m_prof_tready`` setup slack, slow (port timing of the views)
     - 3.244 ns
     - 2.592 ns
   * - Worst ``m_prof_tdata`` output setup slack, slow
     - 4.306 ns
     - 4.131 ns (bit 63)
   * - Accumulate loop, slow and fast
     - 2.912 and 6.818 ns
     - 2.912 and 6.818 ns
   * - Power, drop on the worst rail
     - 64.4 mW, 3.42 mV
     - 64.4 mW, 3.42 mV
   * - Cells routed, registers
     - 31,231, 5,046
     - 31,243, 5,049
   * - Cell area, utilization
     - 558,995 um2, 57.06%
     - 559,274 um2, 57.07%
   * - Longest scan chain
     - 631
     - 634
   * - Planted faults caught
     - 5 of 5
     - 8 of 8
   * - Timing arcs in the models (ports without one)
     - 57
     - 54

The abstract LEF of 1.1 equals that of 1.0 byte for byte, and the constraints of both modes
differ only in the reference register of the port delays. The kit's whole DRC deck with its
extra rules and its density rules ran on the 1.1 GDS with ``-D layout=build/eco/layout``, a
file equal to the release run's (same SHA-256).
The whole deck passed with no marker::

    signoff run signoff/azimuthal_integrator_full_drc.toml -D layout=build/eco/layout --only drc -j 2
    PASS  drc          3 of 3 items passed, 2599 s

The density rules failed only on TopMetal2, which is the chip's, as for 1.0
(Activ 35.26%, Metal1 36.87%, Metal2 41.59%, Metal3 43.00%, Metal4 45.90%, Metal5 38.62%,
TopMetal1 48.15%).

Not done: no timing repair ran on the ECO, since every new path met setup and hold with margin.
The mutant draws did not reach the frame number register; its tests are listed in the design
review (rows E1 to E3). The frame number run uses seed 1 only, and its stall check expects the
next merge to begin within 1,000 cycles of the stall.
