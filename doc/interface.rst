==========================================
Weald-AZI interface
==========================================

The block has three AXI4-Stream interfaces on ``core_clk`` (pixels in, table
records in, profile out), an AXI4-Lite register interface on ``reg_clk``, one
active-low reset per clock domain, and eight scan chains. Every output comes
straight from a register (``scan_out`` aside) and every input reaches its first
register through a few gates. No path runs from an input port to an output
port.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 103 MHz (9.7087 ns).
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 51.5 MHz (19.4174 ns). Every rising edge falls on a
       rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous at the pin. Resets the three
       stream interfaces.
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register reset, active low, asynchronous at the pin. Resets the
       AXI4-Lite interface.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of the clock gates. 0 in
       functional operation.
   * - ``scan_mode``
     - in
     - 1
     -
     - 1 in scan modes, where the reset synchronizers pass the reset pins
       straight through. 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs. Read by nothing in the RTL, since the chains are
       stitched in layout.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs. Zero in the RTL and driven by the chains after
       stitching.
   * - ``s_pix_tdata``
     - in
     - 32
     - core
     - Two pixel counts, see `Pixel beat`_.
   * - ``s_pix_tuser``
     - in
     - 1
     - core
     - First beat of a frame.
   * - ``s_pix_tlast``
     - in
     - 1
     - core
     - Last beat of a frame.
   * - ``s_pix_tvalid``
     - in
     - 1
     - core
     -
   * - ``s_pix_tready``
     - out
     - 1
     - core
     - Low in reset and during the clear sweep after a core reset.
   * - ``s_tab_tdata``
     - in
     - 128
     - core
     - Two table records, see `Table beat`_.
   * - ``s_tab_tuser``
     - in
     - 1
     - core
     - First beat of a frame.
   * - ``s_tab_tlast``
     - in
     - 1
     - core
     - Last beat of a frame.
   * - ``s_tab_tvalid``
     - in
     - 1
     - core
     -
   * - ``s_tab_tready``
     - out
     - 1
     - core
     - Low in reset and during the clear sweep after a core reset.
   * - ``m_prof_tdata``
     - out
     - 64
     - core
     - One radial bin of the profile, see `Profile beat`_.
   * - ``m_prof_tlast``
     - out
     - 1
     - core
     - High on the beat of radial bin 127.
   * - ``m_prof_tvalid``
     - out
     - 1
     - core
     - Low in reset.
   * - ``m_prof_tready``
     - in
     - 1
     - core
     -
   * - ``s_axil_awaddr``
     - in
     - 8
     - reg
     - Byte address. Bits ``[1:0]`` are ignored.
   * - ``s_axil_awvalid``
     - in
     - 1
     - reg
     -
   * - ``s_axil_awready``
     - out
     - 1
     - reg
     - Low in reset.
   * - ``s_axil_wdata``
     - in
     - 32
     - reg
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - reg
     - Byte enables, used by ``CLIP`` only.
   * - ``s_axil_wvalid``
     - in
     - 1
     - reg
     -
   * - ``s_axil_wready``
     - out
     - 1
     - reg
     - Low in reset.
   * - ``s_axil_bresp``
     - out
     - 2
     - reg
     - Always ``2'b00`` (OKAY).
   * - ``s_axil_bvalid``
     - out
     - 1
     - reg
     - Low in reset.
   * - ``s_axil_bready``
     - in
     - 1
     - reg
     -
   * - ``s_axil_araddr``
     - in
     - 8
     - reg
     - Byte address. Bits ``[1:0]`` are ignored.
   * - ``s_axil_arvalid``
     - in
     - 1
     - reg
     -
   * - ``s_axil_arready``
     - out
     - 1
     - reg
     - Low in reset.
   * - ``s_axil_rdata``
     - out
     - 32
     - reg
     - Read data, valid with ``s_axil_rvalid``.
   * - ``s_axil_rresp``
     - out
     - 2
     - reg
     - Always ``2'b00`` (OKAY).
   * - ``s_axil_rvalid``
     - out
     - 1
     - reg
     - Low in reset.
   * - ``s_axil_rready``
     - in
     - 1
     - reg
     -

The streams have no ``tkeep``, ``tstrb``, ``tid`` or ``tdest``, and every byte
of a beat is valid. The AXI4-Lite interface has no ``PROT`` signals. The supply
pins are VDD and VSS.

Beat layouts
============

Pixel beat
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``s_pix_tdata``
     - Field
   * - ``[15:0]``
     - count of pixel 0, unsigned
   * - ``[31:16]``
     - count of pixel 1, unsigned

Table beat
----------

``s_tab_tdata[63:0]`` is the record of pixel 0 and ``s_tab_tdata[127:64]`` that
of pixel 1. Each record has the following layout.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Record bits
     - Field
     - Format
   * - ``[15:0]``
     - factor (solid angle, polarization, flat field)
     - unsigned 2.14
   * - ``[25:16]``
     - base bin, ``radial * 8 + sector``
     - radial in ``[25:19]``, sector in ``[18:16]``
   * - ``[26]``
     - radial neighbor flag
     -
   * - ``[27]``
     - sector neighbor flag
     -
   * - ``[28]``
     - diagonal neighbor flag
     -
   * - ``[29]``
     - mask, 1 drops the pixel
     -
   * - ``[37:30]``
     - radial neighbor weight
     - unsigned 0.8
   * - ``[45:38]``
     - sector neighbor weight
     - unsigned 0.8
   * - ``[53:46]``
     - diagonal neighbor weight
     - unsigned 0.8
   * - ``[63:54]``
     - reserved, ignored
     -

The rules that turn a pixel and its record into bin contributions, and the
invalid cases, are given in the specification, section Number formats.

Profile beat
------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``m_prof_tdata``
     - Field
     - Format
   * - ``[23:0]``
     - clipped mean
     - unsigned 16.8
   * - ``[47:24]``
     - spread, the mean absolute deviation of the kept sectors
     - unsigned 16.8
   * - ``[51:48]``
     - kept sector count
     - 0 to 8
   * - ``[58:52]``
     - radial bin
     - 0 to 127
   * - ``[59]``
     - saturation flag
     -
   * - ``[60]``
     - error flag, the frame closed with a length mismatch
     -
   * - ``[63:61]``
     - frame number modulo 8 (release 1.1, zero in release 1.0)
     - 0 to 7

A frame gives 128 beats in radial order 0 to 127, with ``m_prof_tlast`` on bin
127, and frames follow in the order in which they were merged. The values are
computed as in the specification, section Statistics.

The frame number counts profiles. The first profile after a core reset carries
0 and each later one carries one more, wrapping from 7 to 0. All 128 beats of a
profile carry the same number, and a profile with the error flag counts like
any other. The number advances when the last beat of a profile is transferred,
while ``FRAME_COUNT`` counts a frame when its merge has written the bins, so the
two differ while a profile waits at the port. ``reg_rst_n`` leaves the frame
number unchanged.

Handshakes
==========

Streams
-------

A beat is transferred on a rising edge of ``core_clk`` at which ``tvalid`` and
``tready`` are both high, as in AXI4-Stream. The two input streams are
independent at the ports. Each has its own two-entry skid buffer, and its
``tready`` comes from a register set from the buffer's fill level, so
``s_pix_tready`` never depends on ``s_tab_tvalid`` or the reverse. Beats are
paired in order inside the block, pixel beat i of a frame with table beat i of
the same frame. The two streams need not present their beats together, and a
stream that runs ahead is held off once its buffer is full.

A frame starts with the beats that carry ``tuser`` and ends with the beats that
carry ``tlast``. A frame may be one beat long, with ``tuser`` and ``tlast`` on
the same beat. The pairing rules for frames whose streams disagree are given in
the specification, section Frame pairing and errors.

Once ``m_prof_tvalid`` is high, it stays high and ``m_prof_tdata`` and
``m_prof_tlast`` stay stable until the beat is taken. The one exception is a
core reset, which abandons the beat.

AXI4-Lite
---------

The write address and write data may arrive in either order or together. The
write is performed once both are held, and the response follows. The block
takes at most one write and one read at a time, and keeps each ready low until
the response of the previous transfer has been taken. Every response is OKAY.

Registers
=========

The register bank decodes ``addr[7:2]``. Addresses from 0x1C upward read 0.
Writes to read-only or unmapped addresses are ignored and answered OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x415A_4902
     - identification, ``[7:0]`` revision (0x01 in releases 1.0 to 1.5,
       0x02 from the metal revision 1.6)
   * - 0x04
     - ``CLIP``
     - RW
     - 0x0000_0230
     - ``[7:0]`` k, ``[9:8]`` passes, other bits read 0
   * - 0x08
     - ``FRAME_COUNT``
     - RO
     - 0
     - ``[15:0]`` frames merged since the core reset, saturating at 0xFFFF
   * - 0x0C
     - ``INVALID_COUNT``
     - RO
     - 0
     - ``[15:0]`` invalid records since the core reset, up to two a cycle,
       saturating at 0xFFFF
   * - 0x10
     - ``MISMATCH_COUNT``
     - RO
     - 0
     - ``[15:0]`` frames closed with the error flag since the core reset,
       saturating at 0xFFFF
   * - 0x14
     - ``WAIT_COUNT``
     - RO
     - 0
     - ``[31:0]`` ``core_clk`` cycles in which the merge waited for the
       statistics unit, saturating at 0xFFFF_FFFF. A cycle counts only once
       every lane is idle and the statistics unit still holds the single-port
       SRAM, so the cycles in which the lanes drain are never counted, even
       while the statistics unit is busy.
   * - 0x18
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` saturation seen, ``[1]`` last profile saturated, other bits
       read 0

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - ``CLIP`` bits
     - Field
     - Reset
     - Meaning
   * - ``[7:0]``
     - k
     - 0x30 (3.0)
     - Clip threshold in standard deviations, unsigned 4.4. Written when
       ``wstrb[0]`` is set.
   * - ``[9:8]``
     - passes
     - 2
     - Number of clipping passes, 0 to 3. Written when ``wstrb[1]`` is set.
       Bits ``[15:10]`` of the byte are ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - ``STATUS`` bit
     - Field
     - Meaning
   * - ``[0]``
     - saturation seen
     - Set at the ``core_clk`` edge at which a profile beat with the
       saturation flag (``m_prof_tdata[59]``) is transferred. It stays set
       until a core reset.
   * - ``[1]``
     - last profile saturated
     - At the edge at which the last beat of a profile is transferred, it
       takes whether any beat of that profile, the last included, carried the
       saturation flag. It holds between last beats.

Byte lanes 2 and 3 of a write are ignored. The upper bits of ``FRAME_COUNT``,
``INVALID_COUNT`` and ``MISMATCH_COUNT`` read 0.

The counters and ``STATUS`` are kept in the core domain and clear on a core
reset only. The register bank reads them directly over the timed path between
the clocks, so a read returns the whole counter, or both bits of ``STATUS``, as
they stood at one ``core_clk`` edge, never a mix of two. A frame counts in ``FRAME_COUNT`` once its merge has written the
last word, including a frame closed with the error flag. The clear sweep after a
core reset is not counted.

Where requests meet
===================

Every place where two requests can meet on one address or resource is listed
below with its outcome, or with the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Contributions to one bin in flight in one lane, back to back or one
       to four cycles apart
     - Every contribution is added, as if each had waited for the one before.
       The add stage forwards the youngest matching sum in flight, and the
       lane does not stall for a repeated bin.
   * - Contributions to one bin in different lanes
     - Each lane keeps its own copy and the merge adds them. Because the
       saturating sums are unsigned, the bin does not depend on the order or on
       the lane assignment.
   * - The merge sweep and the next frame
     - Beats of the next frame are taken while the skid buffers and lane
       queues have room, and the lanes scale them. No lane reads its SRAM for
       a contribution before the edge after the sweep clears address 1023.
       A first contribution to bin 1023 therefore reads the cleared word, and
       every bin of the next frame starts from zero.
   * - The statistics unit and the merge on the single-port SRAM
     - The merge starts its sweep only after the statistics unit has issued
       its last read of the previous frame. Each cycle that it waits with
       every lane idle counts in ``WAIT_COUNT``, and the input stays held off
       meanwhile. No profile
       value is lost or mixed between frames.
   * - A ``CLIP`` write and the frames
     - The statistics unit samples ``CLIP`` when it starts a frame, after that
       frame's merge. A write whose response is given (``s_axil_bvalid`` high)
       before the last pixel beat of frame n is accepted applies from frame n.
       For a frame closed by ``tuser``, the beat that carries it takes the
       place of the last beat, the later of the two when both streams carry
       it. A
       write whose address and data both arrive after ``m_prof_tvalid`` first
       rises for frame n applies from frame n+1. For a write between the two,
       either frame may be the first to use it. A profile in progress never
       changes its settings.
   * - A read and a write of ``CLIP`` in the same cycle
     - The order is free. The read returns the old or the new value.
   * - A counter read and a counter update
     - The read returns the value before or after the update, never a mix.
   * - A counter read and a core reset
     - The read returns the value before the reset or zero.
   * - A ``STATUS`` read and a saturated beat taken in the same cycle
     - The read data register loads on the ``reg_clk`` edge after the AR
       handshake, the edge at which ``s_axil_rvalid`` rises. That edge is also
       a ``core_clk`` edge, and the register takes ``STATUS`` as it stood
       before it.
       A read that loads at the edge at which the beat is transferred returns
       the bits without that beat, and a read that loads at any later edge
       returns them with it. While the beat waits with ``m_prof_tready`` low,
       every read returns the bits without it.
   * - ``tuser`` on either input stream inside an open frame
     - The open frame closes with the error flag, and neither head beat is
       consumed. The beat with ``tuser`` starts the next frame, and the other
       stream discards beats until its own next ``tuser``.
   * - ``tlast`` on one input stream only
     - The pair is consumed and processed, the frame closes with the error
       flag, and both streams discard beats until their next ``tuser``.
   * - A ``CLIP`` write and a register reset
     - ``CLIP`` holds its default after the reset, whether or not the write
       was performed before it.

Resets
======

Both reset pins are asynchronous at the pin and synchronized inside the block.
The synchronizer samples the pin on every rising edge of the domain's clock.
The reset takes effect on the second edge after the first one that samples the
pin low, and the domain leaves reset on the second edge after the first one that
samples it high. The pin
must stay low for at least four cycles of its domain's clock, and that clock
must run while it is low. Until the reset takes effect the domain goes on as
before, and the partners on its interface, which are reset with it, ignore its
outputs.

Core reset alone
----------------

* ``s_pix_tready``, ``s_tab_tready`` and ``m_prof_tvalid`` fall. A profile
  beat not yet taken is abandoned, and a frame being received gives no
  profile.
* ``FRAME_COUNT``, ``INVALID_COUNT``, ``MISMATCH_COUNT``, ``WAIT_COUNT`` and
  ``STATUS`` read 0. Both ``STATUS`` bits are clear, and a profile cut by the
  reset does not set bit 1 later.
* After the reset ends, the block clears every lane SRAM in 1024 cycles, and
  both input ``tready`` stay low until then. The block raises both on the
  1,025th ``core_clk`` edge after the edge at which the domain leaves reset.
* Each input stream then discards beats until its next ``tuser``.
* The AXI4-Lite interface keeps working and ``CLIP`` keeps its value.

Register reset alone
--------------------

* ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
  ``s_axil_bvalid`` and ``s_axil_rvalid`` fall, and a transfer in progress
  gets no response.
* ``CLIP`` returns to 0x0000_0230. ``STATUS`` keeps both bits, and the counters
  keep their values.
* The streams keep running. A profile in progress keeps the settings it
  sampled, and the next frame's statistics sample the default unless ``CLIP``
  is written first.

First access after a reset
--------------------------

An AXI4-Lite request presented in the first cycle after ``reg_rst_n`` rises
waits, with its valid held high, until the block raises its ready as the domain
leaves reset, and then completes normally. A stream beat presented in
the first cycle after ``core_rst_n`` rises waits until the clear sweep has
ended. It is then taken, and it is kept only if it carries ``tuser``. After a
core reset no profile beat is sent until a new frame has been merged.

512-bin derivative (release 1.7)
================================

Release 1.7 has the ports, handshakes, registers, resets and pairing rules of
release 1.6 at 512 bins, 64 radial by 8 sectors. The differences seen at the
ports and registers are listed below. Everything else in this description
applies as it stands.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.6
     - Release 1.7
   * - Base bin, record ``[25:16]``
     - 0 to 1023, radial in ``[25:19]``
     - 0 to 511, radial in ``[24:19]``, sector in ``[18:16]``
   * - Invalid records
     - radial or diagonal flag with radial bin 127, or flagged weights above
       256
     - base bin 512 or more (record bit ``[25]`` set), radial or diagonal flag
       with radial bin 63, or flagged weights above 256
   * - Profile
     - 128 beats, radial bins 0 to 127, ``m_prof_tlast`` on bin 127
     - 64 beats, radial bins 0 to 63 (``m_prof_tdata[58]`` is 0),
       ``m_prof_tlast`` on bin 63, the 64th beat
   * - Error flag and frame number
     - on all 128 beats, number advances when the 128th beat is taken
     - on all 64 beats, number advances when the 64th beat is taken
   * - Clear sweep after a core reset
     - 1024 cycles, both input ``tready`` raised on the 1,025th ``core_clk``
       edge after the edge at which the domain leaves reset
     - 512 cycles, both input ``tready`` raised on the 513th such edge
   * - ``ID``
     - 0x415A_4902
     - 0x415A_3501

An invalid record drops its pixel and adds one to ``INVALID_COUNT``, up to two
a cycle as before. A masked pixel is dropped and not counted whatever its base
bin. A base bin from 512 up is never folded onto another bin. The sector
neighbor wraps within radial bin 63, so bin 511 with the sector flag alone
contributes to bin 504 and is valid.

A table written for the 1,024-bin block is not refused whole. Its records with
a base bin below 512 are binned as bins of the derivative, at the same bin
number. Its records from 512 up, and those of radial bin 63 (bins 504 to 511)
with the radial or diagonal flag, are dropped and counted in
``INVALID_COUNT``. The profile then carries the inner 64 radial bins of that
table. Software tells this case from ``ID`` and ``INVALID_COUNT``.

``ID`` bits ``[31:8]`` are 0x415A35 ("AZ5" in ASCII) in place of the 1,024-bin
block's 0x415A49 ("AZI"), so the bin count can be told from ``ID`` alone. Bits
``[7:0]`` are the derivative's revision, 0x01.

The merge sweeps 512 addresses. No lane reads its SRAM for a contribution
before the edge after the sweep clears address 511, so a first contribution to
bin 511 reads the cleared word. The input holdoff at a frame boundary is at
most 528 cycles, under the condition given in the specification, section
512-bin derivative (release 1.7).
