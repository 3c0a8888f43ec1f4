=================================
Weald-AZI integration notes
=================================

The azimuthal integrator is a flat hard macro of about 2,560 x 1,710 um in IHP
SG13G2. The outline is an estimate until RTL freeze, and the LEF gives the final
size and pin places. The block takes pixels from the correction pipeline on its
west edge, table records from the memory controller on its north edge, and sends
profiles to the link framer on its east edge. Its registers are reached over
AXI4-Lite on the south edge. The ports, registers and behaviour at the ports are
given in the interface description, and the port budgets in the specification,
section Timing budgets.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Frequency
     - Requirement
   * - ``core_clk``
     - 103 MHz
     - Clocks the three stream interfaces and their partners.
   * - ``reg_clk``
     - 51.5 MHz
     - Derived from the same source, with every rising edge on every other
       rising edge of ``core_clk``. Clocks the AXI4-Lite interface, and the
       partner on that interface must run on ``reg_clk`` or on a clock in its
       phase.

The two clocks must arrive at the block's pins with matched delay, within
0.10 ns of each other at every corner. The block's timing covers a skew up to
that limit on the paths between the two clocks, and a larger skew is not
covered. Both clocks must run while either reset is low, because the resets act
synchronously.

The port budgets count from the mean arrival of the clock at the block's port
registers, so the insertion delay inside the block is not charged to the chip's
paths. The block was timed with its inputs driven by a ``sg13g2_buf_4`` and a
load of 20 fF on each output.

Resets
======

Each domain can be reset alone. ``core_rst_n`` resets the three stream
interfaces, and the pixel source, the table source and the profile sink must be
reset with it. ``reg_rst_n`` resets the AXI4-Lite interface, and the register
master must be reset with it.

Both reset pins may change at any time, since each is synchronized inside the
block to its own clock. A reset pulse must last at least four cycles of its domain's clock, which is
38.8 ns for ``core_rst_n`` and 77.7 ns for ``reg_rst_n``. After a core reset the
block clears its lane memories for 1024 ``core_clk`` cycles before it takes
input. The effect of each reset at the ports is given in the interface
description, section Resets.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``core_clk`` 103 MHz, ``reg_clk`` 51.5 MHz
   * - Shift
     - 1
     - 1
     - both at 25 MHz, in phase

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with
balanced lengths given by the stitched netlist. A chain that passes between the
two clock trees has a lockup latch, and the two clock pins may be driven from
one tester clock. ``scan_en`` is also the test enable of the clock gates, which
keeps the registers clocked during shift. With ``scan_mode`` at 1 the reset
pins act directly, without their synchronizers. In shift mode each port is
timed with 10 ns of external delay each way. The SRAM macros are not in the
chains and have no test access from the ports. The chip must hold ``scan_en``
and ``scan_mode`` at 0 in functional operation.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - West
     - ``s_pix_*``
   * - North, above the west column
     - ``s_tab_*``
   * - East
     - ``m_prof_*``
   * - South, west half
     - ``s_axil_*``
   * - South, center
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

Signal pins and wires stay on Metal1 to Metal5. The LEF gives the layer and
place of each pin.

Power
=====

The block's VDD and VSS pins are its TopMetal1 straps. They run north to south
over the full height, 2.2 um wide, with a pitch of 200 um for each net. The block
draws no metal on TopMetal2, which belongs to the chip. The chip's TopMetal2
straps cross the block and connect to the straps below them. The SRAMs' array
supply is joined to VDD inside the block.

The static drop limit of 3% on each rail (32.4 mV at 1.08 V) applies to the
block from its TopMetal1 pins to any cell or macro pin. The chip's own drop
down to those pins adds to it and must be budgeted at chip level on top of the
block's share. The block draws about 75 mA on each rail at the slow corner at
full throughput. At a local density of 0.5 W/mm2, about six times the block's
average, its own drop is estimated at 16 mV (1.35% of 1.2 V), so the block takes
half of the limit and leaves the other half to the chip. The drop along the
TopMetal1 straps between the chip's TopMetal2 crossings is part of the chip's
share and falls as the square of the distance between crossings. These figures are estimates until the sign-off drop analysis has run, and the
derivation is in the specification, section Power grid and IR drop.

Hand-off views
==============

``make views`` builds every view from a clean checkout into ``build/views``, and
``make signoff`` builds them on the way to the whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS (``azimuthal_integrator.gds``)
     - the routed block, with the cells and SRAM macros merged
   * - LEF (``azimuthal_integrator.lef``)
     - outline, pins, obstructions on Metal1 to Metal5, and the TopMetal1
       supply straps
   * - Liberty (``azimuthal_integrator_CORNER.lib``)
     - one file per corner, slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C), each written in a session with only its corner
       loaded and from constraints without the driving cells
   * - Netlist (``azimuthal_integrator.v``)
     - the routed gate-level Verilog, with the scan chains stitched
   * - SPEF (``azimuthal_integrator_CORNER.spef``)
     - parasitics of the routed block at each corner
   * - SDC (``azimuthal_integrator.sdc``)
     - the functional constraints as the layout read them; the constraints of
       both modes are in ``constraints/``

Status
======

The block passed the whole sign-off from a clean checkout of commit eb0c66a
(SIGNOFF PASS), with the project's own scripts. The kit's extra DRC rules and
its density rules were not run. The README gives the results against the
targets.
