Block parasitics under a chip top
=================================

This run used the views of release 1.0 (run 11) unchanged. The block's netlist was read under a
chip top that registers every port, as instance ``u_block``, and its SPEF with ``read_spef -path
u_block``, in OpenSTA 3.1.0. The drivers of the port nets were left without parasitics.

Cause
-----

Read alone, the block is fully annotated. The only drivers without parasitics reach no load: the
192 ``B_DOUT`` pins of the lane SRAMs and the 48 unread inputs.

::

   Found 240 unannotated drivers.
   Found 0 partially unannotated drivers.

Under the chip top every port net of the block's SPEF was partially annotated:

::

   Found 357 unannotated drivers.
   Found 307 partially unannotated drivers.
   ...
    chip_reg_1/Q
     u_block/input5002/A
   ...
    u_block/output5299/X
     chip_reg_353/D

The block's SPEF ends each port net on a node named after the port (``*P scan_out[7] O``), which
the read with ``-path`` takes for the hierarchical pin ``u_block/scan_out[7]``. OpenSTA files the
net under the highest net connected to it, ``chip_scan_out[7]``, whose driver or loads are chip
pins that the block's network does not reach. ``report_dcalc`` of ``u_block/output5299`` then
shows no Pi model, and a load of 0.00134 pF, the chip register's pin alone. With ``scan_out``
left open at the chip top, the block's net is the highest one and the same read gives the Pi
model of the block alone (C2 0.00052, Rpi 24.4 ohm, C1 0.00052). For 37 of the 305 cell drivers
a Pi model was built from part of the block's network, and the rest saw pin capacitance alone.

A chip SPEF that names the block pins ``u_block:PIN`` joins the two parts when it is read first,
because the read with ``-path`` adds to the chip net's existing network at that shared node. Read
after the block's SPEF, it replaces each chip net whole and the 307 drivers stay partially
annotated. A second cause showed once the order was right: 36 port nets of the block's SPEF put
coupling on the port node itself (``3 s_axil_rdata[5] *129:14 0.000533476``), and the read under
the chip dropped that coupling. ``-keep_capacitive_coupling`` keeps it.

Fix
---

``flow/chip_spef.tcl`` writes the chip's SPEF for the 355 chip nets at the block pins (zero
resistance and capacitance, as the chip top has no wires), reads it, then reads the block's SPEF
with ``-keep_capacitive_coupling -path u_block``. It holds the result to a session of the block
alone. ``make views`` runs it at each corner into ``build/views/chip_spef.txt`` after it has
failed on a SPEF without the net of ``m_prof_tvalid`` and on the reverse order.

.. list-table:: Slow corner, against the block alone
   :header-rows: 1

   * - Read
     - Partially annotated
     - Worst data port net
     - Register paths (12)
   * - ``-path`` only
     - 307
     - \-
     - \-
   * - ``-path``, then the chip's SPEF
     - 307
     - \-
     - \-
   * - the chip's SPEF, then ``-path``
     - 0
     - ``s_axil_rdata[5]``, 0.82 fF against 2.12 fF
     - within 0.0009 ps
   * - the chip's SPEF, then ``-path`` with coupling kept (commit 56cea9b)
     - 0
     - within 0.000001 fF
     - within 0.0001 ps

The target ``build/views/chip_spef.txt`` ran at commit 56cea9b on copies of the release 1.0
views, with make told to take them as built, in 55 s. It gave the same figures at the typical
and fast corners, with the slews at the 190 loads of the block's inputs equal within 0.0001 ps.
The 0.0009 ps of the third row is the difference between grounded and kept coupling in the
block alone. The
output buffer of ``scan_out[7]`` sees 0.0024 pF and takes 239.3 ps after the fix, against
0.0014 pF and 234.9 ps before.

Not checked: the arrival at output ports with the chip's load (only the wire capacitance of
those nets was compared), a chip top with wires of its own, and any timer but OpenSTA.
