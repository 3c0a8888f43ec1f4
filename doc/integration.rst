=================================
Weald-AZI integration notes
=================================

The azimuthal integrator is a flat hard macro of 2,527.68 x 1,693.44 um in IHP
SG13G2, with a core of 2,514.24 x 1,678.32 um, and, as release 1.4, of
2,331.84 x 1,561.14 um. Its 512-bin derivative, release 1.7, measures
1,892.64 x 1,270.08 um. It takes pixels from the
correction pipeline on its west edge, table records from the memory controller
on its north edge, and sends profiles to the link framer on its east edge. Its
registers are reached over AXI4-Lite on the south edge. The ports, registers
and behaviour at the ports are given in the interface description, and the port
budgets in the specification, section Port budgets. These notes describe
release 1.3, the 120 MHz grade of release 1.2, which has the RTL of release 1.1
and the outline and pins of 1.0. Release 1.2 is the same block at 103 MHz. The
sections Changes in release 1.3, 1.2 and 1.1 list what differs for the chip.
Release 1.4 is release 1.2 in a smaller outline with new pins, grid and
abstract, which the chip integrates as a new block. The section Release 1.4
gives everything of it that differs from 1.2. Release 1.5 is release 1.4 with
spare cells for metal-only fixes and the same outline and pins, and the
section Release 1.5 gives what differs from 1.4 and how a fix is made. Release 1.6 is
the first metal revision of release 1.5, which adds the ``STATUS`` register, and
the section Release 1.6 gives what the chip must remake. Release 1.7 is the
function of 1.6 at 512 bins on the kit's 512-word memories, with the ports of
1.6 in a new outline, which the chip integrates as a new block. The section
Release 1.7 gives everything of it that differs from 1.6. Release 1.8 is release 1.7 with
lower power and the same pins and outline, and the section Release 1.8 gives what differs. The
section Supply figures gives the power of every release for the chip's supply and drop budgets.
Figures below come from the release 1.3 sign-off (run 17) unless another run or release is
named.

Pins
====

Every signal pin lies on the die edge, 0.2 um wide and 0.72 um deep, on Metal2
or Metal4 along the north and south edges and on Metal3 or Metal5 along the west
and east edges. Positions are measured along the edge from the south-west
corner. The LEF gives the layer and place of each pin.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - Edge
     - Interface
     - Pins
     - Span (um)
   * - West
     - pixel stream, ``s_pix_*``
     - 36
     - 1,150 to 1,260 from the south edge
   * - North
     - table stream, ``s_tab_*``
     - 132
     - 10 to 339 from the west edge
   * - East
     - profile stream, ``m_prof_*``
     - 67
     - 28 to 519 from the south edge
   * - South
     - AXI4-Lite, ``s_axil_*``
     - 98
     - 10 to 842 from the west edge
   * - South
     - clocks, resets, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 22
     - 1,203 to 1,323 from the west edge

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Frequency
     - Requirement
   * - ``core_clk``
     - 120 MHz (release 1.3), 103 MHz (1.0 to 1.2)
     - Clocks the three stream interfaces and their partners.
   * - ``reg_clk``
     - 60 MHz (release 1.3), 51.5 MHz (1.0 to 1.2)
     - Derived from the same source, with every rising edge on every other
       rising edge of ``core_clk``. Clocks the AXI4-Lite interface, and the
       partner on that interface must run on ``reg_clk`` or on a clock in its
       phase.

The two clocks must arrive at the block's pins within 0.10 ns of each other at
every corner. The block's constraints add that skew to the uncertainty of the
paths between the two clocks (0.39 ns setup, 0.15 ns hold), and a larger skew
is not covered. Both clocks must run while either reset is low, because the
resets act synchronously.

Inside the block of release 1.3 the clock reaches the registers 1.49 ns after
the ``core_clk`` pin at the slow corner and 0.62 ns at the fast corner, on
average over the registers, and the ``reg_clk`` tree is balanced to within
0.03 ns of it (release 1.2: 2.18 and 0.92 ns). The port budgets count from the mean arrival at
the block's port registers, so this insertion delay is not charged to the
chip's paths, and the timing models carry it in their arcs. The block was timed
with its inputs driven by a ``sg13g2_buf_4`` and a load of 20 fF on each output.

Resets
======

Each domain can be reset alone. ``core_rst_n`` resets the three stream
interfaces, and the pixel source, the table source and the profile sink must be
reset with it. ``reg_rst_n`` resets the AXI4-Lite interface, and the register
master must be reset with it. The two resets need no order between them.

Both reset pins may change at any time, since each is synchronized inside the
block to its own clock. A reset pulse must last at least four cycles of its
domain's clock, which is 33.3 ns for ``core_rst_n`` and 66.7 ns for
``reg_rst_n`` at 120 MHz (38.8 and 77.7 ns at 103 MHz). After a core reset the block clears its lane memories for 1024
``core_clk`` cycles before it takes input: both input ``tready`` rise on the
1,025th ``core_clk`` edge after the edge at which the domain leaves reset. The effect of each reset at the
ports is given in the interface description, section Resets. Each reset pin is
constrained to reach its synchronizer within 4.85 ns of the clock edge, as a
maximum delay from the pin.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 16 36

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Resets
     - Clocks
   * - Functional
     - 0
     - 0
     - as used
     - ``core_clk`` 103 MHz, ``reg_clk`` 51.5 MHz
   * - Shift
     - 1
     - 1
     - held at 1
     - both at 25 MHz, in phase
   * - Capture
     - 0
     - 1
     - held at 1
     - both at 25 MHz, in phase

Full scan uses eight chains from ``scan_in[i]`` to ``scan_out[i]``: chain 0 of
632 flip-flops and chains 1 to 7 of 631, 5,049 in all. A shift of the longest
chain takes 632 cycles. No chain inverts. Chain 0 shifts the
``reg_clk`` registers first and passes to the ``core_clk`` tree through the
lockup latch ``scan_lockup_0_0``, which is clocked by ``reg_clk`` and holds the
bit for half a cycle. The latch adds no shift cycle. Every clock gate, the
RTL's own and those that synthesis inferred, takes ``scan_en`` on its test
enable, so every register is clocked during shift.
With ``scan_mode`` at 1 the reset synchronizers are bypassed and the reset pins
act directly, so the tester holds them at 1 in shift and capture. In shift mode
each port is timed with 10 ns of external delay each way.

The chain description ``azimuthal_integrator_scan.json`` lists each chain's
ports, length, clocks and cells from scan-in to scan-out, with the lockup latch
and the settings above. It is traced by the flow in the routed database, not
written by hand. The SRAM macros are not in the chains, and their built-in test
pins are tied off inside the block, so memory test is not reachable from the
pins. The chip must hold ``scan_en`` and ``scan_mode`` at 0 in functional
operation.

SRAM macros
===========

The block holds six ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` and one
``RM_IHPSG13_1P_1024x64_c2_bm_bist``. Their ties are fixed in the block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Tied to
     - Reason
   * - ``A_DLY``, ``B_DLY``
     - 1
     - the setting that the macro's datasheet gives
   * - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
       ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
     - the built-in test port is not used
   * - ``A_BM``, ``B_BM``
     - all 1
     - every write writes the whole word

Power
=====

The block's VDD and VSS pins are its TopMetal1 straps. They run north to south
over the full height, 2.2 um wide, with a pitch of 200 um for each net. Six
shorter straps of the macro grid stand beside the lane SRAMs of lanes 1 and 2
and are pin shapes too. The SRAMs' array supply is joined to VDD inside the
block. The chip's TopMetal2 straps must cross the block and connect to the
straps below them. Releases 1.2 and 1.3 keep the grid of 1.0.

The static drop limit of 3% on each rail (32.4 mV at 1.08 V) applies from the
chip's supply to any cell or macro pin in the block. The sign-off drop analysis
of the routed block, fed over all its TopMetal1 straps at the workload's
67.06 mW at 120 MHz (55.9 mA), gives 3.55 mV (0.30%) on VDD and 1.92 mV on
VSS (release 1.2: 3.65 mV at 58.2 mW). The block takes 5 mV (0.46%)
of the limit, which covers that drop with margin, and leaves 27.4 mV to the chip
down to the block's pins. The drop along the TopMetal1 straps between the chip's
TopMetal2 crossings falls in the chip's share, because the analysis feeds every
strap over its whole length. It grows as the square of the distance between
crossings, so the chip's TopMetal2 straps should cross the block at a pitch of
200 um or less.

Keep-outs
=========

The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, so the
chip must not route or place anything there. TopMetal2 is free for the chip's
power straps and wiring. Chip cells must not be placed within 10 um of an edge
that carries pins, to leave the router access to every pin from outside the
block.

Antennas
========

The block places no antenna diode at its pins. Instead the abstract LEF gives
each signal pin the antenna figures of the block's side of its net, as the
layout tool computed them from the routed layout. These are the gate area that
the pin reaches (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``, on the layer
where the gate joins), the diffusion of the driver (``ANTENNADIFFAREA``), the
block's own metal and cuts on each layer before the gate joins
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``), and the largest
cumulative ratios reached inside. In release 1.3 the inputs end on 0.11 to
1.45 um2 of gate: 155 of them on a port buffer with 0.18 um2, 29 on 0.11 um2,
and ``core_clk`` on the 1.45 um2 of its root buffer. Every output is driven by a
buffer with 0.71 um2 of diffusion. The 48 unread inputs reach no gate and carry no
figure. The chip router must repair any chip-level wire to an input that
breaks the kit's ratio with these figures. ``make views`` checks the gate and
diffusion areas of every pin against the routed layout and fails if one is
missing or different.

Fill
====

The GDS carries the kit's filler shapes (datatype 22) on Activ, Metal1 to
Metal5 and TopMetal1, drawn as plain boxes in the block's top cell and
connected to nothing. They are added after the merge and are not in the
database, the DEF, the LEF or the SPEF. With them the block meets the kit's
global and 800 um window density rules on every layer that it draws (run 17 on
the 1.3 GDS, run 15 on the 1.2 GDS, run 12 on the 1.1 GDS, run 11 on the 1.0
GDS, run 30 on the 1.8 GDS). The densities
without fill are those of the 1.0 layout (run 9). The fill squares of releases 1.7 and 1.8 stand
closer on Metal1 (4.6 and 2.2 um) and Metal5 (4.6 um), which gives 1.7 35.40% of Metal1 and
39.10% of Metal5, and 1.8 35.56% and 39.10%, on the release GDS. Metal2 of 1.8 stands at 35.11%,
0.11 points over the minimum.

.. list-table::
   :header-rows: 1

   * - Layer
     - Without fill, 1.0 (%)
     - With fill, 1.1 (%)
     - With fill, 1.2 (%)
     - With fill, 1.3 (%)
     - Rule (%)
   * - Activ
     - 33.31
     - 35.26
     - 35.18
     - 35.21
     - 35 to 55
   * - GatPoly
     - 24.18
     - 24.18
     - 24.29
     - 24.33
     - 15 or more
   * - Metal1
     - 26.12
     - 36.87
     - 37.56
     - 37.27
     - 35 to 60
   * - Metal2
     - 19.86
     - 41.59
     - 42.07
     - 41.87
     - 35 to 60
   * - Metal3
     - 22.67
     - 43.00
     - 43.80
     - 43.47
     - 35 to 60
   * - Metal4
     - 22.30
     - 45.90
     - 46.32
     - 46.42
     - 35 to 60
   * - Metal5
     - 10.59
     - 38.62
     - 38.72
     - 38.54
     - 35 to 60
   * - TopMetal1
     - 2.28
     - 48.15
     - 48.15
     - 48.15
     - 25 to 70
   * - TopMetal2
     - 0
     - 0
     - 0
     - 0
     - 25 to 70, the chip's

The block draws nothing on TopMetal2, so the global TopMetal2 density rule
(TM2.c) must be met by the chip's straps and fill over the block. The density
rules on the block's GDS fail TM2.c alone, and for 1.8, whose level of
``make signoff`` runs them, the rule stands in ``signoff/pending``. Activ fill
lies only outside the cell and macro outlines, in the macro channels and along
the core's edge, and keeps 1.18 um from every outline. Its margin over the
minimum is small (0.21 points in 1.3, 0.18 in 1.2), so a change of the floorplan or of the
cells' placement must be checked against it.
Filler shapes keep 0.6 um from the outline on Metal1 to Metal5, 1 um on Activ
and 3 um on TopMetal1, the kit's spacings between filler shapes, so chip fill
may reach the outline.

The shapes are floating, so the parasitics of the SPEF leave them out.
They lie over or under 15 to 43% of the signal wiring's area on Metal2 to
Metal4, and keep at least 0.5 um from wires on their own layer.

Hand-off views
==============

``make compact-layout views`` builds every view of release 1.4 from a clean
checkout into ``build/views``. ``make views`` with ``RELEASE=1.3``, ``1.2``,
``1.1`` or ``1.0`` builds those of an earlier release into ``build/views-1.3``
to ``build/views-1.0``, each after its own layout (``make grade-layout``,
``make power-layout``, ``make eco``, ``make layout``), those of 1.3 at 120 MHz.
``make signoff`` builds all five on the way to the whole sign-off run. The
corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``azimuthal_integrator.gds``
     - the routed block, with the cells and SRAM macros merged and the filler
       shapes added
   * - ``azimuthal_integrator.lef``
     - outline, pins with their antenna figures, obstructions on Metal1 to
       TopMetal1, and the TopMetal1 supply straps; read back by OpenROAD and
       KLayout and held to the routed layout
   * - ``azimuthal_integrator_CORNER.lib``
     - one timing model per corner, each written in a session with only its
       corner loaded and from constraints without the driving cells
   * - ``azimuthal_integrator_shift_CORNER.lib``
     - the same for the shift mode, for the chip's scan shift timing
   * - ``azimuthal_integrator.v``
     - the routed gate-level netlist with the scan chains stitched, without
       fill cells
   * - ``azimuthal_integrator_CORNER.spef``
     - parasitics of the routed block at each corner
   * - ``azimuthal_integrator_func.sdc``, ``azimuthal_integrator_shift.sdc``
     - the constraints of both modes as sign-off reads them, written from the
       routed layout and read back with equal slack
   * - ``azimuthal_integrator_scan.json``
     - the chain description of the Scan section
   * - ``liberty_budgets.txt``
     - each timing model's arcs at every port group, in both modes, against
       the port budgets and against the routed timing
   * - ``chip_read.txt``
     - each timing model read by OpenSTA under a chip top whose registers
       drive and sample every port on ideal clocks, with the worst setup and
       hold slack at the chip registers
   * - ``chip_spef.txt``
     - each corner's SPEF read by OpenSTA under the same chip top in the order
       of section Parasitics under a chip, against the block alone
   * - ``lef_compare.txt``
     - the 1.3 abstract against the 1.2 one (``make lef-compare``; the 1.2
       views hold 1.2 against 1.1): outline, obstructions and pin shapes,
       which must agree, and every pin whose antenna figures differ
   * - ``path_classes_slow.txt``, ``path_classes_fast.txt``,
       ``sram_reads.txt``
     - endpoints within 0.3 ns of failing by class of path, setup at the slow
       corner and hold at the fast one, and the worst read path of each SRAM
       with the clock arrivals at the macro and the read register
       (``make path-classes``)

The SPEF of each corner comes from the same RC set that sign-off times with.
The routed DEF is read with the platform's technology and cell LEF and the SRAM
LEF, whose via resistances it keeps (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1
4 ohm, TopVia2 2.2 ohm). It is extracted once by OpenRCX with model 0 of the
kit's ``IHP_rcx_patterns.rules``. The slow file is that extraction with a
``C_UNIT`` of 1.12 pF, the typical file with 1 pF and the fast file with
0.88 pF, and resistance is the same in all three. Each file equals sign-off's
own but for its date line (run 5).

The check of the timing models reads each model as a chip's timer reads it:
an output arc into the budget's 20 fF load plus the pin's own capacitance,
which carries the block's wire to the pin, and an input constraint with the
delay and slew of the budget's ``sg13g2_buf_4`` into the pin. It fails if the
model and the routed block differ by more than 20 ps at any port, corner and
mode, either way. Read so, the models of every release agree within 11 ps, and
those of release 1.4 within 8 ps. Up to release 1.3 the check read output arcs
at the bare 20 fF and inputs without the driver's delay, and so found the 1.3
models up to 0.110 ns kinder than the block on 19 scan ports, where the wires
to the pins are longest, and 0.020 ns kinder on ``m_prof_tdata[4]``. The models
themselves differed from sign-off's timing in one way: they were written with
the inputs of a gate that carry one signal timed as switching together, where
sign-off times each input on its own. An ``sg13g2_a22oi_1`` behind
``m_prof_tready`` then read 0.034 ns faster, and the 1.3 models asked 46 ps
(slow) and 29 ps (typical) more hold at that pin than the block needs, as the
1.1 slow model did at ``s_axil_wvalid`` (24 ps). The models are now written
with each input timed on its own, and those of 1.0 to 1.3 changed only there.
Worst model slack against the budgets of release 1.3, from the models rebuilt
in run 20:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - ``s_pix_*``
     - 2.194
     - 0.390
     - 3.397
     - 0.117
   * - ``s_tab_*``
     - 1.742
     - 0.365
     - 2.613
     - 0.116
   * - ``m_prof_*``
     - 1.920
     - 0.501
     - 2.951
     - 0.178
   * - ``s_axil_*``
     - 5.155
     - 0.440
     - 6.055
     - 0.153
   * - ``scan_*``
     - 1.260
     - 0.350
     - 2.502
     - 0.087


Parasitics under a chip
-----------------------

A chip that times the block's netlist under its own top, as instance
``u_block`` in this example, reads the parasitics in this order:

1. ``read_verilog`` of ``azimuthal_integrator.v`` and of the chip netlist, and
   ``link_design`` of the chip top.
2. ``read_spef`` of the chip's own SPEF, without ``-path``. Each chip net at a
   block pin must name the pin ``u_block:PIN``, as an extraction of the chip
   with the block as a macro writes it.
3. ``read_spef -keep_capacitive_coupling -path u_block
   azimuthal_integrator_CORNER.spef``.

In the block's SPEF each port net ends on a node named after the port (its
``*P`` entry), which the read with ``-path`` takes for the block pin
``u_block/PIN``. OpenSTA (version 3.1.0) files each net of that read under the
highest net connected to it, which for a port net is the chip net, and adds it
to whatever that net already holds. The block's part of a port net therefore
joins the chip's part at the block pin. When the block's SPEF is read alone,
its part of a port net reaches neither the chip driver nor the chip loads.
``report_parasitic_annotation`` then lists the driver as partially annotated,
and ``report_dcalc`` shows that the delay calculator uses no network for most
such drivers and sees pin capacitance only. A chip SPEF read after the block's
replaces each chip net whole, so the order must not be reversed.

The block's extraction puts the coupling of 36 port nets on the port node
itself. Without ``-keep_capacitive_coupling`` the read under the chip takes
that node for another net's and drops its grounded coupling, which leaves those
drivers with up to 1.30 fF too little load (``s_axil_rdata[5]`` at the slow
corner, 0.82 fF against 2.12 fF).

.. list-table:: Slow corner, release 1.0 views
   :header-rows: 1

   * - Read
     - Drivers partially annotated
     - Port nets against the block alone
   * - block alone, without ``-path``
     - 0
     - \-
   * - ``-path`` only
     - 307
     - 268 drivers timed from pin capacitance alone, 37 from part of the
       block's network
   * - ``-path``, then the chip's SPEF
     - 307
     - all 305 cell drivers timed from pin capacitance alone
   * - the chip's SPEF, then ``-path``
     - 0
     - 36 nets short of their coupling, by up to 1.30 fF
   * - the chip's SPEF, then ``-path`` with coupling kept
     - 0
     - equal

With the block's SPEF alone under the chip, the output buffer of
``scan_out[7]`` sees 1.4 fF instead of 2.4 fF and is 4.4 ps fast, and the chip
register that drives ``core_rst_n`` sees 2.1 fF instead of 4.1 fF.

Drivers whose net reaches no load carry no parasitics in any read. These are
the 192 ``B_DOUT`` pins of the lane SRAMs, which nothing reads, the 48 unread
inputs of the block alone, and under the chip top the open outputs of the 117
chip registers that sample the block's outputs.

``make views`` checks the order at every corner in ``chip_spef.txt``. A chip
top that registers every port is written, with the chip's SPEF for its 355 nets
at the block pins, whose resistance and capacitance are zero because the top
has no wires. The check fails if a driver with a load is left without
parasitics or partially annotated. It then holds the chip to a session of the
block alone whose inputs are driven by the chip's register: the wire
capacitance of the 353 data port nets, the three worst setup and hold register
paths of each clock, and the slews at the 190 loads of the block's inputs.
The clock nets are held by those slews and paths, because the sum over the
chip registers' clock pins rounds their wire capacitance by up to 0.001 fF. It
was seen to fail on a SPEF without the net of ``m_prof_tvalid`` (one driver
partially annotated) and on the reverse order (307). In run 13 (commit
56cea9b, release 1.0 views) every figure equalled the block alone at all three
corners, within 0.000001 fF and 0.0001 ps. Output port timing with the chip's load was
compared only through the wire capacitance, and a chip top with wires was not
tried.

Supply figures
==============

The sign-off's power analysis took each enable pin of a memory as an
independent signal, and in releases 1.0 to 1.7 each port of a lane memory had
two enable pins on one net. Every access was therefore counted at the square of
its enable's duty, and the power figures of the earlier notes were too low. The
figures below count every access at its duty, by the rule of the
specification, section Power count (runs 27 and 28). Releases 1.2 to 1.8 miss
their power goals when counted so, and are therefore not signed off.

The workload figure is an average over a run whose idle tail sets it. While a
frame streams at three contributions a cycle the block draws far more, and that
load lasts the whole frame. The chip's supply and drop budgets must take the
supply figure, the power over frame 1 of the workload, from its first pixel
beat taken to its last. A chip sign-off takes a hardened block's power from
the block's own run unless it is told otherwise, so a chip top sets the supply
figure for the block:

::

    [power]
    macro_mw.azimuthal_integrator = 97.05   # release 1.6, the 1,024-bin block
    macro_mw.azimuthal_integrator = 73.81   # release 1.8, the 512-bin derivative

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Release
     - Supply figure, mW
     - Drop at it, mV (VDD, VSS)
     - Run average, mW
     - Analysis alone, run average, mW
   * - 1.6, 1,024 bins
     - 97.05
     - 1.55, 1.43
     - 73.43
     - 58.95 (96.77 over the frame)
   * - 1.8, 512 bins
     - 73.81
     - 1.71, 1.71
     - 65.19
     - 65.11 (73.74 over the frame)

The 1.6 figure comes from ``make supply-1.6`` and the 1.8 figure from ``make
supply-1.8``. Over the frame the enables are high on nearly every cycle, so the
square of the duty lies close to the duty and the analysis alone is near the
right count. The 1.8 figure keeps the merged memory's correction of the whole
run (0.075 mW), 0.058 mW above that of the frame.

Older releases, each at its run average counted at the memories' duty: 1.0
78.90 mW, 1.1 78.92 mW, 1.2 72.66 mW, 1.3 83.92 mW at 120 MHz, 1.4 72.49 mW,
1.5 73.43 mW and 1.7 69.63 mW. Their frames stream as those of the current
release of their product, so a chip that still integrates one of them takes
the supply figure of 1.6 (1.0 to 1.6, at 120 MHz scaled by 120 / 103) or of 1.8
(1.7).

Release 1.8
===========

Release 1.8 is release 1.7 with lower power. Its function, registers, ports,
pins, outline, grid, macro arrangement and spare islands are those of 1.7, and
``ID`` reads 0x415A_3501, so software sees no difference. The chip replaces the
1.7 views with those of 1.8 (``make views-1.8``, in ``build/views-1.8``) and
runs its DRC, density and LVS again. Figures come from the recorded sign-off of
release 1.8 (run 28) and its views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.8
   * - Die, pins, supply straps
     - those of 1.7, held by the sign-off's frozen check against the routed
       1.7 layout
   * - Memory enables
     - each lane memory's read port holds ``A_REN`` high and its write port
       ``B_WEN`` high, with the enables on ``A_MEN`` and ``B_MEN``, as the
       specification, section Memory enables, gives for every pin
   * - Power
     - 65.19 mW over the workload run, against the goal of 59.0 mW: not met,
       and listed as open in ``signoff/pending``; supply figure 73.81 mW
   * - Static drop
     - 1.50 mV on VDD and 1.51 mV on VSS over the run, 1.71 mV at the supply
       figure, within the block's 5 mV share
   * - Clock insertion delay
     - mean register arrival 2.035 ns after the ``core_clk`` pin at the slow
       corner and 0.867 ns at the fast corner (1.7: 1.717 and 0.723 ns), the
       ``reg_clk`` tree 1.912 and 0.789 ns; skew 0.192 ns and port skew
       0.090 ns. The chip must balance its clocks to the 1.8 models.
   * - Scan
     - eight chains, five of 638 flip-flops and three of 637; the chain
       description gives them, and the chip's patterns must be made again
   * - Spare cells
     - the islands of 1.7 in the same places, 49 islands and 1,029 cells
       (``build/views-1.8/azimuthal_integrator_spares.tsv``)
   * - DRC and density
     - the kit's whole DRC deck with the extra rules finds no marker, and the
       density rules pass on every layer that the block draws, with Metal1 at
       35.56% and Metal2 at 35.11% against the minimum of 35% (run 30, and
       every ``make signoff`` since); TM2.c is the chip's (section Fill)

The timing models of release 1.8, of both modes, agree with the routed block
within 9 ps at every port and corner. Read under a chip top whose registers
drive and sample every port, they leave 7.358 ns of setup and 0.376 ns of hold
at the slow corner and 0.125 ns of hold at the fast corner (``chip_read.txt``).

Release 1.7
===========

Release 1.7 is the 512-bin derivative of release 1.6, for a detector head of
0.25 Mpixel. It has the ports, pin names, clocks, port budgets, modes, resets
and scan of 1.6, on the kit's 512-word memories in an outline of its own, so the
chip integrates it as a new block with its own views (``make views-1.7``, which
builds them in ``build/views-1.7``). Figures in this section come from the
recorded sign-off of release 1.7 (run 25) and the views and layout stages of
that run's layout. Release 1.7 is not signed off, because its workload power
misses the goal (see below).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.7
   * - Die
     - 1,892.64 x 1,270.08 um (2,403,804 um2), core 1,879.20 x 1,254.96 um from
       (6.72, 7.56) um; release 1.6: 2,331.84 x 1,561.14 um
   * - Macros
     - six ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and one
       ``RM_IHPSG13_1P_512x64_c2_bm_bist``, with the ties of section SRAM
       macros
   * - Ports
     - the 355 signal pins of 1.6, with the same names, directions and widths
   * - Clocks and budgets
     - ``core_clk`` at 103 MHz and ``reg_clk`` at 51.5 MHz with the pin skew,
       uncertainties and port budgets of 1.6
   * - Clock insertion delay
     - mean register arrival 1.717 ns after the ``core_clk`` pin at the slow
       corner and 0.723 ns at the fast corner (1.6: 1.854 and 0.824 ns), the
       ``reg_clk`` tree 1.633 and 0.673 ns; skew 0.182 ns and port skew
       0.064 ns (1.6: 0.316 and 0.144 ns). The ``core_clk`` pin drives an
       ``sg13g2_buf_16``, the root of a tree of 10 levels. The chip must balance
       its clocks to the 1.7 models.
   * - Workload power
     - 69.63 mW at 103 MHz counted at the memories' duty (run 27), against the
       goal of 59.0 mW: not met, and listed as open in ``signoff/pending``.
       The analysis alone counted 63.26 mW (run 25). The supply figure is that
       of release 1.8 (section Supply figures).
   * - Static drop
     - 1.70 mV on VDD and 1.51 mV on VSS, fed over the straps, within the
       block's 5 mV share (1.6: 1.31 mV)
   * - Scan
     - eight chains, five of 638 flip-flops and three of 637, with the lockup
       latch on chain 0; the chain description gives them
   * - Spare cells
     - 49 islands, 1,029 cells, with the kinds of release 1.5
       (``build/views-1.7/azimuthal_integrator_spares.tsv``)

Each interface keeps the edge, and the order and layers of its pins along the
edge, of releases 1.4 to 1.6. The table and profile pins keep their spans, and
the pixel, register and control pins stand in new ones. Spans are measured
along the edge from the south-west corner of the die to the pin centres. North
and south pins stand at least 1.3 um clear of the supply straps.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - Edge
     - Interface
     - Pins
     - Span (um)
   * - West
     - pixel stream, ``s_pix_*``
     - 36
     - 607.7 to 767.8 from the south edge
   * - North
     - table stream, ``s_tab_*``
     - 132
     - 19.7 to 169.9 from the west edge
   * - East
     - profile stream, ``m_prof_*``
     - 67
     - 17.6 to 407.4 from the south edge
   * - South
     - AXI4-Lite, ``s_axil_*``
     - 98
     - 26.9 to 181.9 from the west edge
   * - South
     - clocks, resets, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 22
     - 911.5 to 1,026.7 from the west edge (``core_clk`` at 928.3,
       ``reg_clk`` at 911.5)

The supply pins are 13 TopMetal1 straps of each net, 2.2 um wide over the full
height, in pairs 6 um apart. Their centres, from the west edge of the die, are
VDD at 10.72, 197.88, 373.75, 549.63, 725.50, 901.37, 1,003.32, 1,179.19,
1,355.07, 1,530.94, 1,706.81, 1,805.80 and 1,881.92 um, and VSS at 16.72,
191.88, 367.75, 555.63, 731.50, 907.37, 997.32, 1,173.19, 1,361.07, 1,536.94,
1,712.81, 1,811.80 and 1,875.92 um. They follow the strips of rows between the
macros, so the pitch of each net varies from 76 to 187 um. The drop figure
takes each strap as fed along its whole length, so the chip's TopMetal2 straps
must cross every strap at most 200 um apart, with a via at each crossing, as
for releases 1.0 to 1.6. The worst drop lies in the north lane channel, 63.7 um east
of the VDD strap at 1,003.32 um and 81.7 um east of the VSS strap at
997.32 um. The keep-out rules of section Keep-outs apply to the new outline.

The inputs of release 1.7 end on 0.11 to 1.45 um2 of gate (136 on 0.11 um2,
49 on 0.18 um2, three on 0.21 um2, one on 0.73 um2 and ``core_clk`` on the
1.45 um2 of its root buffer). The outputs are driven with 0.71 um2 of
diffusion, except 49 of ``m_prof_*`` with 0.63 um2. The 48 unread inputs reach
no gate and carry no figure. The figures are those of the 1.7 abstract, which
the abstract check holds to the routed layout pin by pin, so the chip router
must check its wires to the block with them.

The timing models of release 1.7, of both modes, agree with the routed block
within 6 ps at every port and corner. Worst model slack of a functional port
group against the port budgets, in ns:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - ``s_pix_*``
     - 4.003
     - 0.540
     - 4.945
     - 0.161
   * - ``s_tab_*``
     - 2.870
     - 0.504
     - 3.937
     - 0.149
   * - ``m_prof_*``
     - 3.091
     - 0.428
     - 4.219
     - 0.175
   * - ``s_axil_*``
     - 7.899
     - 0.424
     - 8.811
     - 0.154
   * - ``scan_*``
     - 2.332
     - 0.450
     - 3.794
     - 0.146

Read under a chip top whose registers drive and sample every port, the models
leave 7.413 ns of setup and 0.427 ns of hold at the slow corner and 0.140 ns
of hold at the fast corner (``chip_read.txt``). Each corner's SPEF, read under
the same top in the order of section Parasitics under a chip, matches the
block alone (``chip_spef.txt``).

Software sees the differences that the interface description, section 512-bin
derivative (release 1.7), lists. Base bins run from 0 to 511, and a record with
a base bin of 512 or more, or with the radial or diagonal flag at radial bin 63,
is invalid and counted in ``INVALID_COUNT``. A profile has 64 beats, with
``m_prof_tlast`` on the 64th, and the clear sweep after a core reset takes 512
cycles, with both input ``tready`` raised on the 513th ``core_clk`` edge after
the edge at which the domain leaves reset. ``ID`` reads 0x415A_3501, so software tells the 512-bin block from
``ID`` alone. ``STATUS`` and every other register are those of 1.6.

Release 1.6
===========

Release 1.6 is a metal-only revision of the routed 1.5 block. It adds the
read-only ``STATUS`` register at 0x18 (bit 0 saturation seen, bit 1 last
profile saturated) and sets the revision byte of ``ID`` to 0x02
(0x415A_4902). The interface description, section Registers, gives the bits,
what a read returns while a saturated beat waits, and what each reset does to
them. Nothing else changes at the ports: pins, pin order, outline, clocks,
modes, port budgets and scan chains are those of 1.5, and sign-off's frozen
check holds the base layers, ports, pins, pin order and outline to the routed
1.5 DEF, with TopVia1 and TopMetal1 held. ``make views`` builds the views of 1.6
in ``build/views`` (``RELEASE=1.5`` for 1.5's in ``build/views-1.5``). Figures in
this section come from the sign-off of release 1.6 (run 23).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.6 against 1.5
   * - Registers
     - ``STATUS`` at 0x18, reset 0, cleared by the core reset only;
       ``ID`` 0x415A_4902; addresses from 0x1C upward read 0. Software that
       checks ``ID`` must accept the revision byte.
   * - Masks
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 change, with
       the fill of Metal2 to Metal5. Metal1 has 30 new shapes, all inside the
       cells' own pins, so its merged geometry and mask are unchanged. Every
       other layer, TopVia1 and TopMetal1 included, is unchanged
       (``build/views/gds_layers.txt``, 13 of 43 GDS layers differ).
   * - Abstract
     - the LEF equals 1.5's, antenna figures included (``make lef-compare``)
   * - Timing
     - worst setup +1.508 ns and hold +0.081 ns, as 1.5; the new paths keep
       +3.426 ns of setup and +0.312 ns of hold or more (``make status-paths``);
       the models stay within 14 ps of the routed block; clock arrivals
       1.854 ns at the slow corner and 0.824 ns at the fast one, skew 0.316 ns
       and port skew 0.144 ns
   * - Workload power
     - 58.95 mW as the analysis counts the memories, 73.43 mW counted at their
       duty (section Supply figures); 1.5: the same
   * - Static drop
     - 1.31 mV, fed over the straps (1.5: 1.31 mV)
   * - Scan
     - the chains of 1.5, cell for cell. Three spare flip-flops in them now
       capture the status logic in place of a tie low, so the chip's scan
       patterns must be generated again from the 1.6 netlist.
   * - Spare cells
     - 33 of the 1,008 spares are used, and 975 are left
       (``build/views/azimuthal_integrator_spares.tsv``, which marks the used
       ones and counts those left by kind and region)

The status flip-flops keep their spare names. ``spare_12_sdfrbpq_1_0`` is bit 0
(saturation seen), ``spare_05_sdfrbpq_1_0`` is bit 1 (last profile saturated)
and ``spare_12_sdfrbpq_1_1`` gathers the flags of the profile's earlier beats.
The chip must run its DRC, density and LVS again with the 1.6 GDS and netlist,
take the 1.6 netlist, timing models and SPEF in place of 1.5's, and keep its
floorplan, since the outline, pins and grid are those of 1.5.

Release 1.5
===========

Release 1.5 is release 1.4 with islands of spare cells in its base layers,
the base on which later fixes are made by changing metal alone. Its netlist
is that of 1.4 plus the spares, so its function, ports, registers, clocks,
port budgets, modes and behaviour at the ports are those of 1.4, cycle for
cycle, at 103 MHz. A chip that has placed release 1.4 takes 1.5 without a
change to its floorplan: sign-off's frozen check holds the ports, pin shapes,
pin order and outline of 1.5 to the routed 1.4 layout, and the floorplan check
holds the macro places and TopMetal1 straps to 1.4's. ``make views`` builds
the views of 1.5 in ``build/views`` (``RELEASE=1.4`` for 1.4's in
``build/views-1.4``). Figures in this section come from the sign-off of
release 1.5 (run 21).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.5 against 1.4
   * - Outline, pins, pin order, straps, obstructions
     - unchanged; the LEF of 1.5 equals 1.4's in outline, obstructions and
       every pin's shapes (``make lef-compare``)
   * - Antenna figures
     - 138 pins differ, since the port buffers and the wiring behind the pins
       were placed anew (``build/views/lef_compare.txt``). The chip must check
       its wires to the block with the 1.5 figures.
   * - Clock insertion delay
     - mean register arrival 1.853 ns after the ``core_clk`` pin at the slow
       corner and 0.824 ns at the fast corner (1.4: 2.291 and 0.93 ns), the
       ``reg_clk`` tree 1.735 and 0.735 ns; skew 0.323 ns and port skew
       0.150 ns (1.4: 0.183 and 0.105 ns). The chip must balance its clocks
       to the 1.5 models.
   * - Workload power
     - 58.95 mW at 103 MHz as the analysis counts the memories (1.4:
       58.01 mW), 0.94 mW of it in the 96 spare flip-flops and the tree that
       reaches them; 73.43 mW counted at the memories' duty (section Supply
       figures)
   * - Static drop
     - 1.31 mV, fed over the straps (1.4: 1.32 mV)
   * - Scan
     - eight chains of 644 and 643 (1.4: 632 and 631), 96 of the flip-flops
       spares; the chain description gives them
   * - Fill and density
     - the fill rule of 1.4; the kit's density rules pass on every layer
       that the block draws (Activ 36.15%, Metal1 36.40%, Metal5 35.27%), and
       TopMetal2 is the chip's (run 22). A metal-only fix redraws the metal
       fill and none of the Activ fill.

The spare cells are listed for the chip's ECO team in
``build/views/azimuthal_integrator_spares.tsv`` (``make views``): instance, cell,
place, orientation, island, region, clock, and the tie net on each input.
There are 48 islands of 21 cells, 1,008 cells in all, each island with two
``sg13g2_sdfrbpq_1``, three ``sg13g2_tielo``, two ``sg13g2_tiehi``, two
``sg13g2_inv_2``, an ``sg13g2_buf_8``, two ``sg13g2_nand2_1``, an
``sg13g2_nand3_1``, two ``sg13g2_nor2_1``, an ``sg13g2_xnor2_1``, two
``sg13g2_mux2_1``, an ``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1`` and an
``sg13g2_antennanp``. The specification, section Spare cells of release 1.5,
gives the plan and the distances. Every spare gate input is on a tie of its
island and every output is open. The spare flip-flops are clocked by the
trees (four on ``reg_clk`` beside the register bank, 92 on ``core_clk``), never
behind a gate, have their D on a tie low and their reset pin on a tie high,
and are in the scan chains.

A metal-only fix is made on a copy of the routed 1.5 database by
``flow/metal_eco.tcl`` (``make metal-eco ECO_CHANGES=FILE``), where the file
holds one ``metal_connect INSTANCE PIN NET`` line for each pin to move: spare
inputs off their ties and onto the fix's nets, spare outputs onto new nets,
and the fix's loads onto those. The stage refuses to move an output of the
design's own cells, checks that no cell was added, moved, resized or removed,
takes the wires off every net that it touched, and routes them again in
Metal2 to Metal5 (Metal1 for pin access), then writes the DEF, netlist and GDS
with the same fill. A fix that adds state also stitches nothing anew: the
spare flip-flop keeps its place in its chain, with its scan input and output
as they are, and takes its D from the fix. A fix is signed off with the
sign-off configuration of 1.5 with a frozen table like that of
``signoff/azimuthal_integrator_spares_dry_run.toml``: start at the routed 1.5
DEF, keep ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``,
and hold the layers ``TopVia1`` and ``TopMetal1``, so that every change stays in
Metal1 to Metal5 and Via1 to Via4. Its equivalence is taken against the
patched RTL's synthesis.

The dry run of release 1.5 (``make metal-eco metal-eco-signoff``, run 22) put
the two inverters of island 35, the lane band's island nearest its middle, in
series into the net ``g_lane[1].u_lane._0199_`` ahead of ``rebuffer3051/A``,
which changes no function. It rerouted five nets. The new nets took 18.1 um,
the moved net 5.2 um less and the island's two tie nets 22.1 um less, 9.3 um
less in all. The path through the change kept +7.772 ns of setup slack at the
slow corner (+7.389 ns before) and +0.100 ns of hold at the fast one. Sign-off's frozen check
found no change to the base layers, TopVia1, TopMetal1, the ports, pins, pin
order or outline (cells added, removed, resized and moved 0, nets rerouted 6),
and its equivalence passed.

Release 1.4
===========

Release 1.4 is release 1.2 in an outline 15% smaller. Its netlist is that of
1.2, so its function, ports, registers, clocks, port budgets, modes, scan
chains and behaviour at the ports are those of 1.2, cycle for cycle, at
103 MHz. Its outline, pins, macro places, power grid and abstract are new, so
the chip integrates it as a new block with its own views (``make views``,
which builds release 1.4 unless ``RELEASE`` names another). Figures in this
section come from the sign-off of release 1.4 (run 19).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.4
   * - Die
     - 2,331.84 x 1,561.14 um (3,640,329 um2), core 2,318.40 x 1,546.02 um from
       (6.72, 7.56) um; release 1.2: 2,527.68 x 1,693.44 um
   * - Ports
     - those of 1.2, held by sign-off's frozen check against the routed 1.2
       layout
   * - Clocks and budgets
     - ``core_clk`` at 103 MHz and ``reg_clk`` at 51.5 MHz with the pin skew,
       uncertainties and port budgets of 1.2
   * - Clock insertion delay
     - mean register arrival 2.29 ns after the ``core_clk`` pin at the slow
       corner and 0.93 ns at the fast corner (1.2: 2.18 and 0.92 ns), the
       ``reg_clk`` tree 2.15 and 0.90 ns. The ``core_clk`` pin drives an
       ``sg13g2_buf_16``.
   * - Workload power
     - 58.01 mW at 103 MHz (1.2: 58.18 mW) as the analysis counts the
       memories, 72.49 mW counted at their duty (section Supply figures)
   * - Static drop
     - 1.32 mV on VDD and 1.12 mV on VSS, fed over the straps, within the
       block's 5 mV share (1.2: 3.65 mV)

Each interface keeps its edge, and the order and layers of its pins along the
edge, from releases 1.0 to 1.2. The pins are spread over new spans, measured
along the edge from the south-west corner of the die. North and south pins
stand at least 1 um clear of the supply straps.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - Edge
     - Interface
     - Pins
     - Span (um)
   * - West
     - pixel stream, ``s_pix_*``
     - 36
     - 907.6 to 1,067.6 from the south edge
   * - North
     - table stream, ``s_tab_*``
     - 132
     - 19.7 to 169.9 from the west edge
   * - East
     - profile stream, ``m_prof_*``
     - 67
     - 17.6 to 407.4 from the south edge
   * - South
     - AXI4-Lite, ``s_axil_*``
     - 98
     - 26.9 to 826.6 from the west edge
   * - South
     - clocks, resets, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 22
     - 892.8 to 1,026.7 from the west edge (``core_clk`` at 912.0,
       ``reg_clk`` at 892.8)

The supply pins are 16 TopMetal1 straps of each net, 2.2 um wide over the full
height, in pairs 6 um apart. Their centres, from the west edge of the die, are
VDD at 10.72, 179.64, 355.03, 530.41, 705.80, 881.18, 1,051.80, 1,230.78,
1,409.75, 1,588.73, 1,630.63, 1,742.46, 1,854.28, 2,009.89, 2,165.51 and
2,321.12 um, and VSS 6 um from each of them (16.72, 173.64, 349.03, 536.41,
711.80, 887.18, 1,045.80, 1,224.78, 1,415.75, 1,594.73, 1,624.63, 1,748.46,
1,860.28, 2,015.89, 2,159.51 and 2,315.12 um). They follow the strips of rows
between the macros, so the pitch varies from 42 to 179 um. The drop figure
takes each strap as fed along its whole length, so the chip's TopMetal2 straps
must cross every strap at most 200 um apart, with a via at each crossing, as
for releases 1.0 to 1.3. The keep-out rules of section Keep-outs apply to the
new outline.

The inputs of release 1.4 end on 0.11 to 1.45 um2 of gate (162 on a port
buffer with 0.18 um2, 22 on 0.11 um2, ``core_clk`` on the 1.45 um2 of its root
buffer), and every output is driven by a buffer with 0.71 um2 of diffusion. The
48 unread inputs reach no gate and carry no figure.

The timing models of release 1.4, of both modes, agree with the routed block
within 8 ps at every port and corner. Worst model slack of a functional port
group against the port budgets, in ns:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - ``s_pix_*``
     - 3.973
     - 0.431
     - 4.961
     - 0.124
   * - ``s_tab_*``
     - 2.548
     - 0.398
     - 3.861
     - 0.107
   * - ``m_prof_*``
     - 3.296
     - 0.470
     - 4.330
     - 0.172
   * - ``s_axil_*``
     - 7.387
     - 0.406
     - 8.650
     - 0.136
   * - ``scan_*``
     - 2.727
     - 0.323
     - 3.833
     - 0.143

Changes in release 1.3
======================

Release 1.3 is release 1.2 at 120 MHz. It has the RTL, ports, registers and
behaviour of releases 1.1 and 1.2, cycle for cycle, and the clock gating of
1.2. It was synthesized and laid out again with the functional constraints at
a ``core_clk`` period of 8.3333 ns, and each clock tree starts from an
``sg13g2_buf_16`` (specification, section Clocking). The floorplan, macro
places, power grid and pins are those of 1.0 to 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3 against 1.2
   * - Clocks
     - ``core_clk`` at 8.3333 ns (9.7087 ns) and ``reg_clk`` at 16.6666 ns
       (19.4174 ns), with the same uncertainties, derates and pin skew of
       0.10 ns between them. The shift mode is unchanged.
   * - Port budgets
     - unchanged in ns, so every port has 1.375 ns less inside the block
       (2.75 ns on ``s_axil_*``). Met at every port and corner by the timing
       models and the routed block (table in section Hand-off views). The
       worst setup slack of a functional port group at the slow corner is on
       ``s_tab_*``, 1.742 ns (2.337 ns), and the worst hold at the fast corner
       on ``scan_*``, 0.087 ns (0.092 ns), by the models rebuilt in run 20.
   * - Clock insertion delay
     - mean register arrival 1.49 ns after the ``core_clk`` pin at the slow
       corner (2.18 ns) and 0.62 ns at the fast corner (0.92 ns). The trees
       have 7 to 10 levels (9 to 14). The ``core_clk`` pin drives the input of
       an ``sg13g2_buf_16`` (an ``sg13g2_inv_4``), whose load the timing
       models give. A chip that balanced its clock to the 1.2 models must
       balance it again to the 1.3 models.
   * - Outline, pins, pin order, supply straps
     - unchanged: sign-off's frozen check of ports, pins, pin order and outline
       against the routed 1.2 layout passes, and the 1.3 abstract has the
       outline, obstructions and pin shapes of 1.2, the TopMetal1 supply pins
       included (``lef_compare.txt``)
   * - Pin antenna figures
     - 197 pins differ, because the port buffers and the wiring behind the
       pins were placed anew. ``core_clk`` ends on 1.45 um2 of gate (0.97 um2).
       The chip router must check its wires to the block with the 1.3 figures
       (``lef_compare.txt`` lists every pin and what changed).
   * - Workload power and drop
     - 67.06 mW at 120 MHz, 0.559 nJ a cycle (58.18 mW at 103 MHz, 0.565 nJ a
       cycle) as the analysis counts the memories, 83.92 mW counted at their
       duty (section Supply figures). The worst static drop is 3.55 mV on VDD
       (3.65 mV), in the strip between the west core edge and lane 0's signal
       SRAM, where the rails end at the SRAM's halo 83 um past the last VDD
       strap.
   * - Latency at the ports
     - unchanged in cycles: throughput 2.987 contributions a cycle, holdoff
       1,017 cycles at the port, as in 1.1 and 1.2
   * - Scan
     - eight chains of 631 and 632 flip-flops with one lockup latch, every
       clock gate on ``scan_en``, as in 1.2
   * - Cells
     - 22,552 synthesized (22,251), 28,181 placed with the clock trees and
       repairs (28,491), 50 clock gates

A chip that integrated release 1.2 takes the 1.3 GDS, LEF, netlist, timing
models, SPEF, constraints and chain description in place of the old ones,
runs its clocks at the grade's frequencies, rebalances its clock to the new
insertion delay and checks the antennas of its wires to the block's pins
again.

Changes in release 1.2
======================

Release 1.2 has the RTL, ports, registers and behaviour of release 1.1. It was
synthesized and laid out again for lower power: synthesis turns the enables of
1,785 register bits into clock gates, each enable keeps one gate, and the clock
trees' leaves aim at a slower edge (specification, section Clocking). The
floorplan, macro places, power grid and pins are those of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2 against 1.1
   * - Outline, pins, pin order, supply straps
     - unchanged: sign-off's frozen check of ports, pins, pin order and outline
       against the routed 1.1 layout passes, and the 1.2 abstract has the
       outline, obstructions and pin shapes of 1.1 (``lef_compare.txt``)
   * - Pin antenna figures
     - 204 pins differ, because the port buffers and the wiring behind the
       pins were placed anew: 31 have less gate area, 58 less diffusion area
       and 90 more metal of the block's own than in 1.1. 27 inputs end on
       0.11 um2 of gate (0.18 um2 in 1.1), ``core_clk`` on 0.97 um2 (1.93 um2,
       its root is now an ``sg13g2_inv_4``), and 58 outputs have 0.68 um2 of
       diffusion (0.71 um2). The chip router must check its wires to the block
       with the 1.2 figures (``lef_compare.txt`` lists every pin).
   * - Workload power and drop
     - 58.18 mW (64.44 mW) as the analysis counts the memories, 72.66 mW
       (78.90 mW) counted at their duty (section Supply figures), 3.65 mV on
       the worst rail (3.42 mV). The worst
       point lies in the strip between the west core edge and lane 0's signal
       SRAM in both releases, and the average drop fell from 0.65 to 0.52 mV.
   * - Clock insertion delay
     - mean register arrival 2.18 ns after the ``core_clk`` pin and 2.05 ns
       after the ``reg_clk`` pin at the slow corner (1.55 and 1.44 ns), 0.92 and
       0.85 ns at the fast corner (0.69 and 0.63 ns). The ``core_clk`` pin loads
       0.0159 pF at the slow corner (0.0240 pF). A chip that balanced its clock
       to the 1.1 models must balance it again to the 1.2 models.
   * - Port timing against the budgets
     - met at every port and corner by the timing models and the routed block
       (table in section Hand-off views). The worst setup slack at the slow
       corner is on ``s_tab_*``, 2.337 ns (2.552 ns), and the worst hold at the
       fast corner on ``scan_*``, 0.092 ns (0.105 ns).
   * - Scan
     - chain 0 of 632 flip-flops and chains 1 to 7 of 631 (630 to 634 in 1.1),
       so a shift takes 632 cycles; the lockup latch stays on chain 0
   * - Cells
     - 22,251 synthesized (25,643), 28,491 placed with the clock trees and
       repairs (31,243), 50 clock gates (14)

A chip that integrated release 1.1 takes the 1.2 GDS, LEF, netlist, timing
models, SPEF and chain description in place of the old ones, rebalances its
clock to the new insertion delay and checks the antennas of its wires to the
block's pins again. The constraints of both modes are unchanged.

Changes in release 1.1
======================

Release 1.1 drives the frame number on bits ``[63:61]`` of every profile beat,
which release 1.0 drives at zero (interface description, section Profile beat).
The change was made on the routed 1.0 layout. Every cell of 1.0 kept its place,
size and connections except where listed below, and no cell was removed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1 against 1.0
   * - Outline, pins, LEF
     - unchanged: the 1.1 abstract equals the 1.0 abstract byte for byte, and
       the pin order and shapes pass sign-off's frozen check
   * - Ports and registers
     - unchanged in name and address; ``FRAME_COUNT`` behaves as before
   * - ``m_prof_tdata[63:61]``
     - now driven by three new flip-flops through the 1.0 output buffers, with
       timing arcs from ``core_clk`` in every timing model (slow corner:
       setup slack 4.131 ns and hold slack 0.717 ns against the budgets at
       ``m_prof_tdata[63]``, the worst of the three)
   * - ``m_prof_tready``
     - three more loads: its model setup slack at the slow corner falls from
       3.244 to 2.592 ns, hold stays above 0.17 ns at every corner
   * - Cells
     - 12 added (three scan flip-flops and nine gates), 30 filler cells gave
       way to them, 23 nets rerouted
   * - Scan
     - the three flip-flops join chain 1, which grows from 631 to 634
   * - Power and drop
     - 64.4 mW and 3.42 mV on the worst rail in the workload run, as in 1.0,
       and 78.9 mW counted at the memories' duty (section Supply figures)

A chip that integrated release 1.0 takes the 1.1 GDS, netlist, timing models,
SPEF and chain description in place of the old ones. The LEF and the
constraints of both modes need no change.

Status
======

Releases 1.0 to 1.6 of the block passed the whole sign-off, each in its own
configuration, as the memories were counted when they were released. The README gives the results of 1.6 against the targets, and
the release history names every release commit and gives the results of the
earlier releases, each with its run. Release 1.5 misses the core tree's
target of the change (a mean register arrival of at most 1.8 ns with the skew
of 1.4), which the README lists as open. Release 1.6 keeps the 1.5 tree,
since a change in metal alone cannot mend it.

Counted at the memories' duty (section Supply figures), the workload power of
releases 1.2 to 1.8 misses each release's goal, so these releases are not signed
off: their sign-off runs give SIGNOFF OPEN with the power goal alone in
``signoff/pending``. Releases 1.0 and 1.1 have no power goal and stay signed
off. Release 1.8 draws 65.19 mW against 59.0 mW after three attempts, and the
README gives its results against its targets.
