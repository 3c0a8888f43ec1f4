=====================================
Weald-AZI azimuthal integrator
=====================================

Design
======

The azimuthal integrator reduces the frames of a 0.5-Mpixel photon-counting
detector to clipped radial profiles. It is a flat hard macro in IHP SG13G2 with
about 30,000 cells, six two-port and one single-port 1024-word SRAM, and a core
clock of 103 MHz.

Pixels arrive two per cycle on one stream and their table records on another.
The dispatcher pairs the two streams, drops masked pixels and hands the rest to
three lanes. Each lane scales a pixel's count, splits it over up to four bins
and accumulates the contributions in its own pair of two-port SRAMs. At frame
end the merge adds the three lane copies into the single-port SRAM and clears
the lanes. While the next frame accumulates, the statistics unit reads the
merged bins, clips the eight sector means of each of the 128 radial bins and
sends one profile beat per radial bin. A register bank on a synchronous
half-rate clock holds the clip settings and reads the core's counters.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Top module
     - ``azimuthal_integrator``, one level, no partitions
   * - Lane count
     - parameter ``LANES``, default 3, range 2 to 3
   * - Clocks
     - ``core_clk`` 103 MHz (9.7087 ns), ``reg_clk`` 51.5 MHz (19.4174 ns);
       release 1.3, the 120 MHz grade: ``core_clk`` 8.3333 ns, ``reg_clk``
       16.6666 ns
   * - Resets
     - ``core_rst_n``, ``reg_rst_n``, active low
   * - Modes
     - ``func``, and ``shift`` (scan shift at 25 MHz)
   * - Corners
     - slow 1.08 V 125 C, fast 1.32 V -40 C, 5% on-chip variation

Ports, registers and the beat layouts are given in the interface description.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - ``dispatcher``
     - core
     - A two-entry skid buffer on each input stream, with ``tready``
       registered from its fill level. Pairs beats at the buffer heads, applies
       the mask and validity rules, and sends up to two pixels a cycle to lanes
       that hold a free queue entry. It keeps four credits per lane.
   * - ``lane`` (``LANES`` copies)
     - core
     - Input register, queue of four pixels, scaler (16 x 16 multiply in two
       stages), splitter (one contribution a cycle, base bin first) and the
       accumulate pipeline on the lane's two SRAMs.
   * - ``merge``
     - core
     - Frame-end sweep over the 1024 addresses. Reads every lane, adds with
       saturation, writes the single-port SRAM and clears the lanes. After a
       core reset it runs the sweep as a clear only.
   * - ``statistics``
     - core
     - Per radial bin, the eight sector means through a shared iterative
       divider, the clipping passes and one profile beat. Owns the profile
       output register and its skid buffer.
   * - ``register_bank``
     - reg
     - AXI4-Lite slave with identification, clip settings and counter reads.
   * - Wrappers
     -
     - ``sram_2p_1024x32``, ``sram_1p_1024x64``, ``clock_gate`` (on
       ``sg13g2_slgcp_1``) and ``reset_synchronizer``. The SRAM wrappers tie off
       the BIST inputs, tie ``*_DLY`` to 1 and hold the bit masks at all ones.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Memory
     - Macro
     - Contents
   * - Lane signal SRAM, one per lane
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, 685.49 x 385.37 um
     - signal sum S
   * - Lane weight SRAM, one per lane
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - weight sum W in ``[31:12]``, count N in ``[11:0]``
   * - Merged SRAM
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 x 336.46 um
     - S in ``[31:0]``, W in ``[51:32]``, N in ``[63:52]``

In each lane SRAM, port A reads and port B writes. The address is the bin
number.

The dispatcher passes a pixel to a lane as a 69-bit word. Only valid, unmasked
pixels reach a lane.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``[15:0]``
     - count
   * - ``[31:16]``
     - factor
   * - ``[41:32]``
     - base bin
   * - ``[42]``, ``[43]``, ``[44]``
     - radial, sector and diagonal neighbor flags
   * - ``[52:45]``, ``[60:53]``, ``[68:61]``
     - radial, sector and diagonal weights

The path from the dispatcher to each lane is registered at both ends, and the
farthest lane gets one more register slice.

Number formats
==============

A bin number is ``radial * 8 + sector``, with ``radial = bin[9:3]`` in 0 to 127
and ``sector = bin[2:0]``. The neighbors of a base bin are:

* radial neighbor: ``bin + 8``
* sector neighbor: ``radial * 8 + ((sector + 1) mod 8)``
* diagonal neighbor: ``(radial + 1) * 8 + ((sector + 1) mod 8)``

Each pixel is handled by the first rule below that applies.

1. A pixel whose mask bit is 1 is dropped and not counted.
2. A pixel with an invalid record is dropped and adds one to ``INVALID_COUNT``.
   A record is invalid when the radial or diagonal flag is set and the radial
   bin is 127, or when the weights whose flags are set add up to more than 256.
3. Every other pixel makes a contribution to its base bin, then one to each
   flagged neighbor in the order radial, sector, diagonal. The weight of a
   neighbor whose flag is clear is ignored. The base bin takes the 9-bit weight
   ``256 - (sum of the flagged neighbor weights)``, which is 256 (1.0) for a
   pixel inside one bin. A contribution of weight zero is still made and still
   counts in N.

Every value is unsigned. The widths and roundings are fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Quantity
     - Format
     - Rule
   * - Scaled count s
     - 16.4, 20 bits
     - ``s = min((count * factor + 512) >> 10, 2^20 - 1)``, rounded half up
       and saturated. The count is a 16-bit integer and the factor is
       unsigned 2.14.
   * - Weighted signal v
     - 16.8, 24 bits
     - ``v = (s * w) >> 4`` for a contribution of weight w (0 to 256),
       truncated
   * - Signal sum S
     - 24.8, 32 bits
     - ``S = min(S + v, 2^32 - 1)``
   * - Weight sum W
     - 12.8, 20 bits
     - ``W = min(W + w, 2^20 - 1)``
   * - Count N
     - 12 bits
     - ``N = min(N + 1, 2^12 - 1)``
   * - Merged S, W, N
     - as above
     - the sum of the lane copies, saturated to the same widths

Because every term is unsigned, a saturating sum does not depend on the order of
its terms. The lanes and the merge therefore give the same bins for any
assignment of pixels to lanes, and the reference model need not follow the
dispatcher.

Frame pairing and errors
========================

Pairing works on the heads of the two skid buffers. The dispatcher holds a frame
state, closed or open, and each stream has a hunting flag that is set by a core
reset and by a close with error. A hunting stream discards its head unless the
head carries ``tuser``. A head with ``tuser`` ends the hunt and is kept. The
records of beats discarded by a hunting stream are not examined and not
counted.

While the frame is closed, both heads must be valid and carry ``tuser``, and
neither stream may be hunting. The pair is then consumed as the first pair of a
new frame. A head without ``tuser`` in a closed frame sets its stream hunting.

While the frame is open and both heads are valid, the first matching case
applies.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Heads
     - Outcome
   * - either carries ``tuser``
     - The frame closes with the error flag. Neither beat is consumed and both
       streams start hunting. A head with ``tuser`` ends its own hunt at once
       and starts the next frame.
   * - both carry ``tlast``
     - The pair is consumed and the frame closes normally.
   * - one carries ``tlast``
     - The pair is consumed and processed, the frame closes with the error
       flag, and both streams start hunting.
   * - neither
     - The pair is consumed and processed.

The first pair of a frame may itself carry ``tlast``, and the same rules apply
to it. A consumed pair gives two pixels, pixel 0 from the low half of each
beat. A frame that closes with the error flag is still merged and gives a
profile, with the error flag set on all 128 beats, and it adds one to
``MISMATCH_COUNT``. A frame interrupted by a core reset gives no profile.

After the dispatcher has handed the last pixel of a closed frame to the lanes,
it stops dispatching until the merge has started its sweep. Beats of the next
frame wait in the skid buffers meanwhile.

Accumulate loop
===============

A lane accepts one contribution a cycle, and a contribution to the same bin may
follow on every cycle. A contribution that enters the port A address register
at edge t goes through the following steps.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - t
     - The bin enters the port A address register of both lane SRAMs.
   * - t+1
     - The SRAMs read the bin. The bin is compared with the bins of the three
       contributions ahead of it.
   * - t+2
     - The read registers at the macro pins capture the 64-bit word. The
       comparison results are registered.
   * - t+3
     - The sum register captures the saturated sum of the operand word and the
       contribution.
   * - t+4
     - Port B writes the sum register to the bin.

The read at t+1 cannot see the three contributions ahead. The ones that entered
at t-1 and t-2 write at t+3 and t+2, and the one that entered at t-3 writes on
the same edge as the read, which the macro leaves undefined. The add stage
therefore takes its operand from the youngest matching entry among:

1. the sum register (the contribution from t-1),
2. the first delayed copy of the sum register (from t-2),
3. the second delayed copy (from t-3),
4. the read register, only when none of the above matches.

A read that collides with a write to the same bin need not be issued, because
its word is not used. Because the comparisons are registered at t+2, the select
among the delayed copies and the read register is settled before the add
cycle. The loop that must close in one cycle is only the sum register, a
two-input select, the saturating add and the sum register again.
Same-bin contributions on consecutive cycles never stall.

The adders in the loop (32 bits for S, 20 for W, 12 for N) are hierarchical
carry-lookahead adders with 4-bit groups (Performance of Digital Adder
Architectures in 180nm CMOS Standard-Cell Technology, Sections II.J and IV).
In that comparison the progressive carry-bypass adder is faster (4,432 ps
against 5,498 ps at 16 bits), but its critical path exists only when the bypass
is not taken, and static timing would report the false ripple path through the
bypassed groups. Closing the loop would then need a path exception inside it.
The ripple-carry adder (8,764 ps) is 1.6 times slower than the hierarchical
lookahead adder at 16 bits. At 32 bits its delay doubles while the lookahead
adder adds one level, and at 0.2 ns a gate the 32 carry stages alone would take
most of the cycle.

The loop delay is estimated at the slow corner with about 0.2 ns a gate.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Step (32-bit signal adder)
     - Gates
     - Delay, ns
   * - Sum register, clock to output
     -
     - 0.4
   * - Two-input operand select
     - 2
     - 0.4
   * - Propagate and generate
     - 1
     - 0.2
   * - Carry lookahead, three levels up and two down, two gates each
     - 10
     - 2.0
   * - Sum bit
     - 1
     - 0.2
   * - Saturation select, with the carry-out fanned out to 32 bits
     - 3
     - 0.6
   * - Register setup
     -
     - 0.2
   * - Total, then with 5% derate and about 0.3 ns of wire
     -
     - 4.0, about 4.5

Against 9.7087 - 0.29 = 9.42 ns this leaves about 4.9 ns. The loop paths' worst
setup slack at the slow and the fast corner is reported on its own, apart from
the block's (``make loop-slack``), from the parasitics that sign-off times with.
On the routed block at RTL freeze it is 2.912 ns at the slow corner and 6.818 ns
at the fast one, against 1.542 and 3.833 ns for the block (run 11 in the run
table). Synthesis spends slack beyond its
target on area, so the loop is built slower than this estimate allows.

Merge and frame turnaround
==========================

When the last pixel beat of a frame has been accepted, the lanes drain their
queues at full rate. The merge waits until every lane is idle (no pixel queued,
no contribution in flight and the last write done) and until the statistics
unit has released the single-port SRAM. It then sweeps addresses 0 to 1023, one
a cycle. If port A of every lane reads address a at edge E, port B of every lane
writes zero to address a at E+1, and the merged word (three saturating sums) is
written to the single-port SRAM a few cycles later. The merge then signals the
statistics unit that a merged frame is ready.

The dispatcher resumes when the sweep starts, and the lanes queue and scale
pixels of the next frame meanwhile. No lane may read its SRAM for a
contribution before the edge after the last clear. The merge holds the lanes'
address stage from the frame end until that edge. The first contribution of a
frame may address bin 1023, and without this hold it would read that bin on the
edge that clears it.

The holdoff is the number of cycles between the last contribution write of one
frame and the first contribution write of the next, with the next frame
presented without gaps. Let W be the edge of the last write and R the edge at
which the sweep reads address 0.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Edge
   * - Last contribution written
     - W
   * - Idle flags and start decision registered, first sweep read
     - R, at most W + 4
   * - Last sweep read (address 1023)
     - R + 1023
   * - Last clear (address 1023)
     - R + 1024
   * - First read of the next frame
     - R + 1025
   * - First write of the next frame
     - R + 1028

The holdoff is therefore at most 4 + 1028 = 1,032 cycles. The design must keep
it at or below 1,036, which leaves four cycles to the limit of 1,040. The run of
cycles seen at the pixel port is no longer, because the skid buffers and the
lane queues take beats during part of the sweep.

The limit assumes that the statistics unit has released the single-port SRAM by
the time the merge is ready to start. The statistics unit starts on a frame
when that frame's merge ends. It needs at most 240 cycles per radial bin with
the profile stream ready, which is 128 x 240 = 30,720 cycles a frame, and a
stalled profile stream adds the length of its stall. The 1,040-cycle limit
therefore holds for a frame that lasts at least 32,768 cycles from its first to
its last contribution, while the profile stream is stalled for no more than
32,768 - 30,720 = 2,048 cycles in that frame. At two pixels a cycle this is a
frame of 65,536 pixels, and a 0.5-Mpixel frame is eight times as long. For a
shorter frame, or a longer stall, the merge waits, and each cycle that it waits
with every lane idle counts in ``WAIT_COUNT``. At the port, with the profile
stream ready, each profile beat is valid within 240 cycles of the taking of the
beat before it; the longest measured is 220 cycles.

Statistics
==========

The statistics unit runs once for each merged frame and handles radial bins 0 to
127 in order. For radial bin r it reads the eight words ``r * 8 + 0`` to
``r * 8 + 7``, giving S, W and N for each sector s. It samples the clip settings
(k from ``CLIP[7:0]``, unsigned 4.4, and the pass count from ``CLIP[9:8]``) when
it starts a frame.

1. A sector is valid when its W is not zero. A sector with W = 0 has no mean,
   takes no division, and is left out of every mean, deviation and count below.
2. Each valid sector has the mean ``m = min(floor(S * 256 / W), 2^24 - 1)``,
   unsigned 16.8.
3. The kept set K starts as the valid sectors. If K is empty, the beat carries
   a mean of 0, a spread of 0 and a kept count of 0.
4. Each pass, up to the pass count (0 to 3), computes:

   * ``n = |K|`` and ``total = sum of m over K`` (27 bits)
   * ``mu = floor(total / n)``
   * ``d = |m - mu|`` (24 bits) and ``q = d * d`` (48 bits) for each sector
     in K
   * ``SS = sum of q over K`` (51 bits)
   * ``k2 = k * k``, unsigned 8.8 in 16 bits
   * the removal set ``X = { s in K : (n * q_s) << 8 > k2 * SS }``, an exact
     integer compare

   If X is empty, or X equals K, the passes stop and K is unchanged. Otherwise K
   becomes K without X and the next pass starts.
5. With the final K, ``n = |K|``, ``mean = floor(sum of m over K / n)`` and
   ``spread = floor(sum of |m - mean| over K / n)``, the mean absolute deviation
   in 16.8.
6. The saturation flag is set when any of the eight sectors, valid or not, has
   S = 2^32 - 1, W = 2^20 - 1 or N = 2^12 - 1.

The compare in step 4 removes a sector whose squared deviation exceeds k
squared times the variance, with no square root and no division. A pass that
would remove every kept sector keeps the previous set instead.

A division by n (1 to 8) may be made as ``(x * R(n)) >> 30`` with
``R(n) = ceil(2^30 / n)``. This is exact for every x below 2^27, which covers
every sum above because ``8 * (2^24 - 1) < 2^27``. The divisions of step 2 go
through one shared iterative divider.

From release 1.1, bits ``[63:61]`` of every beat carry the frame number, which
release 1.0 drives as zero. The profile output keeps a three-bit count of
profiles that the core reset clears and that advances when the beat with
``m_prof_tlast`` is taken at the port. A last beat that waits for
``m_prof_tready`` while the next frame is merged therefore keeps its number. The
rules seen at the port are given in the interface description, section Profile
beat.

From release 1.6, ``STATUS`` (0x18) reports saturation seen at the port. Bit 0
is set when a beat with the saturation flag is taken and stays set until a core
reset. Bit 1 takes, when a profile's last beat is taken, whether any of its
beats carried the flag, and a third flip-flop gathers the flags of the
profile's earlier beats. All three clear on the core reset. A beat counts only
when it is taken (``m_prof_tvalid`` and ``m_prof_tready`` high), so a
saturated beat that waits at the port leaves ``STATUS`` unchanged until the
edge that takes it. The low byte of ``ID`` is the revision: 0x01 for releases
1.0 to 1.5 and 0x02 for the metal revision 1.6. The interface description,
section Registers, gives the bits and what a read returns.

Resets
======

Each domain has its own reset synchronizer of two flip-flops without an
asynchronous reset. The reset pin is sampled like data, and both assertion and
release follow the domain's clock. Every flip-flop that needs a reset takes the
synchronizer output as a synchronous reset. Datapath registers that need no
reset have none. A register behind a clock gate sees its reset only while its
clock runs, and each gate's enable therefore includes the reset.

Assertion as well as release is synchronous, because values cross between the
domains on timed paths. An asynchronous assertion would change a core
counter, or a clip setting, at a time unrelated to the other clock, and the
other domain could capture a value that is neither old nor new. With a
synchronous reset, every crossing value changes only on its own clock edge.

The minimum pulse width and the delay from the pin to the ports are given in
the interface description, section Resets. In ``scan_mode`` the synchronizer
passes the pin straight through.

A reset of the core domain alone returns every core unit to idle. A profile
beat in flight is abandoned and ``m_prof_tvalid`` falls. The counters clear,
and the merge runs its clear sweep, which writes zero to all 1024 words of
every lane SRAM in 1024 cycles. Both input ``tready`` stay low from the reset
until the sweep ends, and rise on the 1,025th ``core_clk`` edge after the edge
at which the domain leaves reset. Each input stream then discards beats until
its next ``tuser``. The clip settings keep their values.

A reset of the register domain alone returns the AXI4-Lite interface to idle
with no response outstanding, and returns ``CLIP`` to its default. The core
goes on unaffected. A statistics run in progress keeps the settings it sampled.

No port accepts a transfer while the logic behind it is in reset. The partners
on each interface are reset with the block. ``core_rst_n`` is the reset of the
three stream interfaces and ``reg_rst_n`` that of the AXI4-Lite interface, as
the AXI protocols require.

Clocking
========

``core_clk`` and ``reg_clk`` come from one source, with every rising edge of
``reg_clk`` on every other rising edge of ``core_clk``. Both are defined at
their ports with their first edge at 0. Paths between the two clocks are timed
as single-cycle paths with no exceptions. A crossing path has one core period
from launch to capture, and the register bank reads the core counters without
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Uncertainty
     - Setup, ns
     - Hold, ns
   * - Within ``core_clk`` or within ``reg_clk``
     - 0.29
     - 0.05
   * - Between ``core_clk`` and ``reg_clk``
     - 0.39
     - 0.15

The chip must deliver the two clocks to the block's pins within 0.10 ns of each
other. That skew is added to the uncertainty of the paths between the clocks,
so any skew up to the limit is covered by the block's own timing. Timing uses
5% on-chip variation (early 0.95, late 1.05, on cells and nets).

Inside the block the two trees are balanced to within 150 ps of each other at
every corner. The clock pins of the SRAMs are taken from an upper level of the
core tree and switch about 0.5 ns ahead of the registers. This gives the
read path more time and covers most of the macros' hold requirement.

The trees keep the fanout limit of 8 of the cell library, at the leaves too.
The lead of the SRAM clock pins is set as a latency on those pins before the
tree is built, and the tree builder builds it in. The ``reg_clk`` tree is much
smaller than the core tree, so buffers at its root bring its mean register
arrival to that of the core tree. These buffers are kept out of later repairs,
and the routing stage trims their number once the trunks have real wires.

Clock gates on ``sg13g2_slgcp_1``, behind the ``clock_gate`` wrapper, stop the
registers of the statistics and merge datapaths while they are idle. Their test
enable is ``scan_en``.

Release 1.2 implements the 1.1 RTL again for lower power. Synthesis turns the
enable of every set of at least two register bits into a clock gate on the same
cell, which replaces the set's feedback multiplexers: 1,785 bits in all, among
them the lane queues and input registers, the dispatcher's buffers and the
register bank's settings. It splits each set into gates of at most eight
flip-flops, the fanout limit, and the floorplan stage joins the gates of one
enable again, so that 36 gates remain and the buffers behind each switch only
while its enable is on. Each of these gates takes ``scan_en`` on its test
enable, as the wrapper's gates do. The leaves of both trees aim at 0.2 ns of
slew at the slow corner, in place of the library's 84 ps, which the 150 ps limit
at the typical corner allows. The lead of the SRAM clock pins, the skew bound
and the balance of the two trees are those of release 1.0. The enable of a gate
is checked for setup and hold at the gate's own clock pin, which the tree
reaches earlier than the registers behind the gate.

Release 1.3 is release 1.2 at a ``core_clk`` period of 8.3333 ns and a
``reg_clk`` period of 16.6666 ns, with the same uncertainties, derates and
gates. The functional constraints take the period from ``CORE_CLK_PERIOD_NS``,
which only the steps of release 1.3 set, and create ``reg_clk`` at twice it.
Each tree starts from an ``sg13g2_buf_16``, where release 1.2 let the tree
builder choose an inverter, and the trees then reach the flip-flops through 7 to
10 levels in place of 9 to 14. The lead of the SRAM clock pins, the leaf slew,
the skew bound and the hold margin of 0.13 ns after the tree are those of
release 1.2.

In ``shift`` mode both clock ports run at 25 MHz (40 ns) in phase, with
``scan_en`` and ``scan_mode`` at 1. In ``func`` mode both are 0.

Scan
====

Full scan uses eight chains of balanced length, on ``scan_in[7:0]`` and
``scan_out[7:0]``. The flip-flops are replaced by scan flip-flops after the
floorplan, and the chains are stitched by placement after the first global
placement. In the RTL, ``scan_in`` reaches nothing and ``scan_out`` is tied to
zero. A chain that passes from the ``core_clk`` tree to the ``reg_clk`` tree,
or back, gets a lockup latch at the crossing to avoid a hold race between the
trees. The clock gates take ``scan_en`` on their test enable and keep all
registers clocked during shift. In ``scan_mode`` the reset synchronizers pass
the reset pins straight through, and the tester controls the resets directly.
The SRAM macros are not in the chains.

Floorplan
=========

The outline is a rectangle with a width of 1.5 times its height, at 56%
utilization of macros and cells together. It is sized from the cell area of the
scan netlist, in which every flip-flop counts at the area of its scan twin. The
RTL was frozen at commit eb0c66a, and the outline was fixed then from the scan
netlist of the frozen RTL, as derived below. From then on an RTL change needs a
reason from a report, a review or a failing test, and the floorplan keeps this
outline whatever cell area a later netlist has.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Derivation
   * - Two-port macros
     - 6 x 685.49 x 385.37 = 1,585,004 um2
   * - Single-port macro
     - 784.48 x 336.46 = 263,946 um2
   * - Macro area
     - 1,848,950 um2
   * - Cell area of the frozen RTL's scan netlist
     - 510,955 um2 (25,702 cells, 5,046 flip-flops at 63.50 um2 in place of
       48.99 um2)
   * - Core area
     - (510,955 + 1,848,950) / 0.56 = 4,214,116 um2
   * - Core outline at 1.5:1
     - width sqrt(1.5 x 4,214,116) = 2,514.2 um, rounded up to 5,238 sites of
       0.48 um = 2,514.24 um; height 1,676.1 um, rounded up to 444 rows of
       3.78 um = 1,678.32 um
   * - Starting utilization and aspect
     - 55.93% and 1.498
   * - Die
     - 2,527.68 x 1,693.44 um, with 6.72 um and 7.56 um margins that clear the
       pins (the block has no power ring)

The macros are placed R0 or MX only, so their pins face the logic. They block
Metal1 to Metal4. Metal5 runs horizontally, so no signal crosses a macro
vertically.

::

   north: table pins over the west column
   +--------+----------+  +----------+  +----------+
   |        | L0 signal|  | L1 signal|  | L2 signal|   R0, pins down
   | west   |==band====|==|==band====|==|==band====|   lane logic, merge reads
   | column | L0 weight|  | L1 weight|  | L2 weight|   MX, pins up
   | disp.  +----------+  +----------+  +----------+
   |        |   merge write, 1P SRAM (pins north)   |
   |        |   statistics                          |  east: profile pins
   +--------+---------------------------------------+
     south: AXI4-Lite, clocks, resets, scan

Each lane is a pair of macros facing each other across a channel of about
350 um. The three channels line up into one east-west band. The read registers
sit at the macro pins and the loop logic of each lane lies in its channel. The
dispatcher lies at the west end of the band, next to the pixel pins and under
the table pins. The merge adders sit in the band at lane 1. The merged word
reaches the single-port SRAM through a gap between lane pairs. The statistics
unit and the profile pins are in the south-east, and the register bank in the
south-west.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Derivation
   * - Lane pair height
     - 2 x 385.37 + 348.1 = 1,118.8 um, flush with the north edge
   * - West column
     - 338.4 um, with gaps of 59.9 um between lane pairs and lane 2 flush
       with the east edge
   * - Single-port SRAM
     - MX, centred under the gap between lanes 1 and 2, with a 75.6 um channel
       above it and a 147.4 um strip below. The merged word and the statistics
       reads run along its pin edge in that channel, which at 45 um left its
       global routes over capacity
   * - Channel area
     - 685.49 x 348.1 = 238,619 um2
   * - Channel fill after placement (run 2)
     - 55% in lane 0, 36% in lane 1 and 13% in lane 2, by cell area

The channel width is chosen for about 65% local density at lane 1. A 200 um
channel would hold lane 1 at 115% and push the loop logic away from the macro
pins.

Floorplan of release 1.4
------------------------

Release 1.4 is a derivative of release 1.2 with the same netlist, ports,
clocks, port budgets, modes and scan, in an outline of its own at 65% starting
utilization and 1.5:1. The specification of the derivative bounds its die area
to 3,620,000 to 3,675,000 um2, the window that the rule below gives for any
netlist of this function with 470,000 to 500,000 um2 of scan cells. The outline
was derived from the first 1.4 netlist as the floorplan stage measures it,
after scan replacement and the joining of the clock gates, and is fixed from
then on.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Derivation
   * - Cell area of the first 1.4 scan netlist
     - 479,602 um2 (22,020 cells); the synthesis report, before the gates are
       joined, gives about 485,800 um2
   * - Core area
     - (479,602 + 1,848,950) / 0.65 = 3,582,388 um2
   * - Core outline at 1.5:1
     - width 2,318.1 um, rounded up to 4,830 sites = 2,318.40 um; height
       1,545.4 um, rounded up to 409 rows = 1,546.02 um
   * - Starting utilization and aspect
     - 64.97% and 1.4996
   * - Die
     - 2,331.84 x 1,561.14 um = 3,640,329 um2, with the margins of 1.0

The lane pairs stay along the north edge with lane 2 flush east, and the
single-port SRAM moves flush with the south edge, so that no strip is kept
under it. The heights left beside the macros (438.8 um) are shared by the lane
channel and the single-port SRAM's channel, and the widths (262 um) by the
west column and two gaps.

::

   north: table pins over the west column
   +------+----------+..+----------+    +----------+
   |      | L0 signal|::| L1 signal|    | L2 signal|   R0, pins down
   | west |==band====|::|==band=========|==band====|   lane logic, merge reads
   | col. | L0 weight|::| L1 weight|    | L2 weight|   MX, pins up
   | disp.+----------+..+----------+    +----------+
   |      |  merged channel: merge write, statistics reads  |
   |      | register bank  | 1P SRAM (pins north) | stats  |  east: profile pins
   +------+----------------+----------------------+--------+
     south: AXI4-Lite, clocks, resets, scan      (:: closed gap)

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Derivation
   * - Gaps
     - 20.1 um between lanes 0 and 1, closed to vertical routes and to cells,
       and 59.9 um between lanes 1 and 2, through which the merged word comes
       down
   * - West column
     - 2,318.40 - 3 x 685.49 - 80.0 = 181.9 um, holding the dispatcher under
       the table pins and beside the pixel pins
   * - Lane channel
     - 340.6 um (1.0: 348.1 um)
   * - Single-port SRAM
     - MX, flush with the south edge, with 480 um east of it for the statistics
       unit and the profile pins, and the 59.9 um gap over it
   * - Its channel
     - 98.2 um. At 76.6 um the statistics cells that spill into it overflowed
       the global routes at its west end
   * - Cell density at placement
     - 37.0% in the west column, 35.3% in the lane band, 29.0% in the
       single-port SRAM's channel, 12.2% in the south band east of the
       west column (run 19)

Each interface keeps the edge of release 1.2 and the order and layers of its
pins along that edge, spread evenly over a span of the new edge (integration
notes, section Release 1.4). Pins on the north and south edges stay clear of
the TopMetal1 straps.

Spare cells of release 1.5
--------------------------

Release 1.5 is the base that the chip takes: the netlist, outline, pins, pin
order, macro places and strap plan of release 1.4, with islands of spare cells
in the base layers, so that a functional fix found later can be made by
changing metal alone. An island holds the cells that the block's fixes are
built from, in two rows of 43.2 um.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Per island
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - new state, of the design's own scan kind
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 2
     - ties of the island's inputs, with room for a fix
   * - ``sg13g2_inv_2``, ``sg13g2_buf_8``
     - 2, 1
     - inversions, and a strong driver for a long fix wire
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nand3_1``
     - 2, 2, 1
     - decodes and enables
   * - ``sg13g2_xnor2_1``
     - 1
     - a counter or compare bit
   * - ``sg13g2_mux2_1``
     - 2
     - a select, a register read-back, or the hold of a flip-flop on the
       ungated tree
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1, 1
     - AND-OR and OR-AND terms
   * - ``sg13g2_antennanp``
     - 1
     - a diode for a long fix wire, so that no cell is added for the antenna
       rule

Two neighbouring islands hold four flip-flops and 26 gates. The frame number
change of release 1.1 (three flip-flops and nine gates, its register behind a
clock enable) needs them with a hold multiplexer on each new flip-flop, since
a spare flip-flop is clocked on every cycle. An island has 314 um2 of cells, and
the 48 islands 15,067 um2, 2.7% of the routed 1.5 cell area. That is above the
1 to 2% that spare cells usually take, and buys the distances below. Counted
over the logic cells alone, 36 islands (2.0%) left 194 um at placement where 48
left 163 um.

Islands are placed after global placement, before the chains are stitched and
before any repair, so that the logic's placement does not see them. They are
placed for coverage first: the fewest islands, up to 48, that bring every
logic cell and pin of the global placement within 150 um of an island's
centre, by farthest-point seeding and then by moving each island to the free
place that serves its own cells best. 48 islands reach 175 um there, and 150 um
would take about 60. Each region then has at least one island for every 900 of
its logic cells, which the coverage already met. Each island then moves,
within 10 um, to the free place with the fewest logic cells under it.
Islands stand on whole rows, never in the closed gap, a macro's halo, the pin
edge blockages, the gaps beside the macros, the half-density blockages at the
band's mouths, or within 60 um of the corner where the west column's routes
turn into the lane band (its global routes were one track over with an island
there).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region
     - Islands
     - Logic cells at global placement
   * - West column
     - 9
     - 4,660
   * - Lane band, 340 um high, in two staggered rows
     - 21
     - 12,018
   * - Single-port SRAM's channel, about 785 x 98 um
     - 4
     - 1,590
   * - Statistics unit
     - 6
     - 4,703
   * - Register bank and control, west of the single-port SRAM
     - 8
     - 1,223

The routed layout is held to these distances, each the largest Manhattan
distance between cell centres from a logic cell to the nearest spare of a
kind. For a flip-flop it is taken from each flip-flop of a clock to the
nearest spare flip-flop of that clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Limit (um)
     - Largest (um)
     - 99% of cells within (um)
   * - Every gate and tie
     - 300
     - 260.6 to 295.0
     - 163.1 to 166.5
   * - ``sg13g2_sdfrbpq_1`` on ``core_clk``
     - 320
     - 313.8
     - 214.0
   * - ``sg13g2_sdfrbpq_1`` on ``reg_clk``
     - 250
     - 221.6
     - 218.3

The largest distances come from a few repair buffers in the gap before lane 2
and flip-flops of the merge at the south edge, about 280 um and 314 um from a
spare. At about 0.2 fF/um, a fix wire of 300 um loads a drive-1 gate with some
65 fF, which the slow library times at about 0.4 ns with a 0.4 ns slew, so a
long fix wire is driven by the island's ``sg13g2_buf_8``. 99% of the logic
has a spare of every gate kind within 167 um.

Every spare gate input is tied to a tie cell of its own island, at most seven
to a tie against the library's fanout limit of eight, and every gate output
and the diode's pin are left open. Each spare flip-flop has its D on a tie low
and its reset pin on a tie high of its island, as the design's own
flip-flops reset through their D. Its clock comes from the clock tree, so that
its pins are timed: the four flip-flops of the two islands nearest the
register bank's flip-flops take ``reg_clk``, where a fix register on
``core_clk`` would miss the AXI4-Lite budgets, and the other 92 take
``core_clk``. None is behind a clock gate. Each takes ``scan_en`` and sits in
the nearest chain, whose lengths the scan chain description gives (644 and
643 in release 1.5). The gates and ties are kept from every repair. The
flip-flops are not, since the tree builder refuses a kept sink, and the spare
check holds their cells and places instead.

A metal-only fix may change Metal1 to Metal5 and Via1 to Via4, with their
wires, vias and fill. TopVia1 and TopMetal1 carry the power grid and stay, and
every shape below Metal1 stays, filler cells included. The GDS fill follows
that split: Activ fill is drawn from the cell and macro outlines alone, which
a metal-only fix leaves as they are, and the fill of each metal layer from
that layer's own shapes alone. A fix therefore redraws the metal fill and
none of the base fill. The integration notes give the procedure, and the
dry run of release 1.5 passed sign-off's frozen check with the base layers
kept (runs 21 and 22).

Metal revision 1.6
------------------

Release 1.6 adds ``STATUS`` and the revision 0x02 of ``ID`` to the routed 1.5
block in metal alone. Two islands of the statistics region hold the status
logic, 60 to 130 um from the profile output register, and two islands of the
register region hold the decode and the read data terms beside
``s_axil_rdata``. No cell is added, removed, moved or resized, and the used
spares keep their names, scan data, scan enable and chain places, so the scan
chain description is that of 1.5.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Island
     - Spares used
     - Function
   * - 12 (statistics)
     - both ``sdfrbpq_1``, ``nand3_1``, both ``inv_2``, ``o21ai_1``,
       ``nand2_1``, both ``mux2_1``, ``buf_8``
     - saturation seen and the flags of the profile so far, each with its hold
       and reset in D; the driver of the long wire of bit 0
   * - 05 (statistics)
     - one ``sdfrbpq_1``, ``nand3_1``, both ``nor2_1``, both ``inv_2``,
       both ``mux2_1``, ``buf_8``
     - last profile saturated with its hold and reset, the flags with the
       current beat, the inverter of the core reset for the three flip-flops;
       the driver of the long wire of bit 1
   * - 01 (register)
     - both ``nor2_1``, both ``nand2_1``, ``a21oi_1``, ``o21ai_1``,
       ``nand3_1``, one ``inv_2``
     - ``read_word`` = 6 and = 0
   * - 03 (register)
     - ``a21oi_1``, ``xnor2_1``, both ``inv_2``, ``o21ai_1``, one ``mux2_1``
     - the new terms at the D pins of ``s_axil_rdata[1:0]``

A spare flip-flop is clocked on every cycle and its reset pin is tied high, so
each status flip-flop takes its hold and the synchronized core reset in its D,
as the design's flip-flops do. The core reset comes from the repair buffer of
the synchronized reset that already feeds the profile output register. That
buffer drives six loads against the library's fanout limit of eight, so a
spare inverter makes an active-low copy for the three flip-flops.
``s_axil_rdata`` loads on ``read_held`` through its clock gate and has no reset
term, so the new terms take none. The old term of bit 0 is 1 at word 0 and 0
at word 6, and the new bit is the old one inverted at word 0, and at word 6
when saturation has been seen. The old term of bit 1 is 0 at both words, and a
multiplexer puts a 1 in its place at word 0, and at word 6 when the last
profile was saturated. Every other word reads as before.

Bits 0 and 1 cross from the statistics region to the register bank on wires of
about 1.8 and 2.0 mm, each driven by its island's ``sg13g2_buf_8``. The wires
reach the read data registers within one ``core_clk`` period, as the counters
do. The islands' antenna diodes were not needed, since the antenna check found
no violation on the rerouted nets. Run record 23 gives each spare, the routes
and their lengths, and the timing through the change.

Timing budgets
==============

SRAM read path
--------------

At the slow corner the two-port macros give read data 7.41 to 7.71 ns after the
clock, and the single-port macro 7.27 ns. With the late derate this is
7.71 x 1.05 = 8.10 ns, against 9.7087 - 0.29 = 9.42 ns. Read data is
therefore registered at the macro pins with no logic in between. The margin of
1.32 ns pays for the register setup and the wire to it, and the early macro
clock adds about 0.5 ns to it. These figures come from the macros' slow-corner
Liberty tables. On the routed and extracted block no path of any kind has less
than 1.542 ns of setup slack at the slow corner (run 11).

At 120 MHz (release 1.3) the same read path has 8.3333 - 0.29 = 8.04 ns. A
read register at the pin loads the macro output with one flip-flop input, for
which the tables give 7.44 ns on the worst two-port macro, 7.81 ns with the
derate. The 0.23 ns left and the early clock pay for the register's setup of
about 0.31 ns, and the routed block keeps +0.186 ns on its worst read path
(run 17).

Paths into the macros lose the 0.5 ns of early clock. They start at registers
and reach the address, data and enable pins through little logic, with several
nanoseconds to spare.

SRAM hold
---------

At the slow corner the macros require 1.03 ns of hold on their data and mask
pins and 0.85 ns on their address pins. At the fast corner they require 0.40
and 0.34 ns. The macro clock leads by about 0.5 ns. A signal launched by a
register therefore reaches the pin 0.5 ns plus its clock-to-output delay after
the macro edge.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Corner and pins
     - Required, ns
     - Available, ns
     - Short, ns
   * - Slow, data and mask
     - 1.03 + 0.05 = 1.08
     - 0.5 + 0.39 x 0.95 = 0.87
     - 0.21
   * - Slow, address
     - 0.85 + 0.05 = 0.90
     - 0.87
     - 0.03
   * - Fast, data and mask
     - 0.40 + 0.05 = 0.45
     - 0.5 + 0.17 x 0.95 = 0.66
     - none
   * - Fast, address
     - 0.34 + 0.05 = 0.39
     - 0.66
     - none

The required figure includes the 0.05 ns hold uncertainty, and the table is an
estimate made before the clock tree was built. On the routed block the lead
came out at 0.45 to 0.58 ns at the slow corner and 0.20 to 0.24 ns at the fast
one, and hold repair closed the rest (run 3 in the run table). The clock-to-output delays are those of
a ``sg13g2_dfrbpq_1`` at a light load. The remaining 0.2 ns at the slow corner
is left to hold repair, which the several nanoseconds of setup margin on these
paths allow. On the read side the macro's fastest clock-to-data
(about 2.6 ns at the fast corner) is far above the register hold plus the
0.5 ns lead.

Port budgets
------------

Each budget is the external delay on the inputs and outputs of one interface,
counted from the mean arrival of the clock at the block's port registers. The
insertion delay of the clock tree is therefore not part of it. Inputs are driven
by a ``sg13g2_buf_4`` and outputs load 20 fF. The minimum external delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 14 32

   * - Interface
     - Edge
     - Period, ns
     - External, ns
     - Left inside the block, ns
   * - Pixels (``s_pix_*``)
     - west
     - 9.7087
     - 3.9
     - 9.7087 - 3.9 - 0.29 = 5.52
   * - Table (``s_tab_*``)
     - north
     - 9.7087
     - 4.85
     - 9.7087 - 4.85 - 0.29 = 4.57
   * - Profile (``m_prof_*``)
     - east
     - 9.7087
     - 4.4
     - 9.7087 - 4.4 - 0.29 = 5.02
   * - Registers (``s_axil_*``)
     - south
     - 19.4174
     - 9.7
     - 19.4174 - 9.7 - 0.29 = 9.43

At 120 MHz (release 1.3) the external delays stay in ns, so each interface has
1.375 ns less inside the block: 4.14 ns for pixels, 3.19 ns for the table,
3.64 ns for the profile and 6.68 ns for the registers.

Each input reaches its first register through a few gates, and each output
comes straight from a register. The time left inside covers a clock-to-output
or setup time and the wire between pin and register. No path runs from one port
to another. The table pins sit above the west column to keep the shortest
budget, 4.57 ns, on a short wire to the dispatcher. The 128-bit record fans out
to the lanes only after it is registered.

Power grid and IR drop
======================

The standard-cell rails are on Metal1. Metal1 and Metal5 both run horizontally,
so the rails join vertical TopMetal1 straps through stacked vias at every
crossing. Over each macro, horizontal Metal5 straps cross the macro's Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join the TopMetal1 straps above.
At least one Metal5 VDD strap crosses the pin-side strip of each two-port
macro, where its ``VDD!`` stripes are. ``VDDARRAY!`` joins VDD. The block's VDD
and VSS pins are the TopMetal1 straps, since TopMetal2 belongs to the chip.

The limit is a static drop of 3% on each rail, 0.03 x 1.08 V = 32.4 mV, from
the block's pins. The current is estimated at the slow corner with every lane
reading and writing every cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Load (estimate)
     - Derivation
   * - Lane SRAMs
     - 6 x (36.1 pJ read + 46.0 pJ write) x 103 MHz = 50.7 mW, from the
       macro's slow-corner Liberty
   * - Cells
     - about 30 mW (about 5,000 flip-flops at about 0.03 pJ a cycle, plus the
       clock tree and logic)
   * - Merged SRAM
     - negligible (2,048 accesses a frame)
   * - Total
     - about 81 mW, 75 mA on each rail

The drop from a pin to a cell has two main parts inside the block: along a
Metal1 rail between two TopMetal1 straps of its net, and through the stacked
vias from Metal1 to TopMetal1 at the strap. A Metal1 rail is 0.44 um wide at
0.135 ohm/sq, or r = 0.307 ohm/um, and the stack from Metal1 to TopMetal1 is
about 18 ohm (Via1 to Via4 with five cuts of 20 ohm each, TopVia1 with two cuts
of 4 ohm). One VDD rail feeds two rows of 3.78 um, so at a local power density
D it carries i = D x 7.56 um / V per um of length. With straps of one net at a
pitch P, the drop is i x (r x P^2 / 8 + 18 ohm x P).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Drop (estimate)
   * - D = 0.5 W/mm2 (about six times the block's average), P = 200 um
     - 4.8 mV along the rail and 11.3 mV in the stack, 1.35% of 1.2 V
   * - Pitch at which the same density reaches 3%
     - P = 360 um
   * - Density at which P = 200 um reaches 3%
     - 1.1 W/mm2

The TopMetal1 straps are 2.2 um wide at a pitch of 200 um for each net, offset
50 um, so three or four straps of each net cross every macro. Over the macros,
horizontal Metal5 straps 2 um wide at a 20 um pitch cross the upright Metal4
supply pins, so that two or more VDD straps fall on the periphery supply, which
covers only 39 to 47 um at the pin edge of a macro. The figures above are
estimates. The sign-off drop analysis of the routed block, fed over its
TopMetal1 straps at the workload's 64.4 mW, gives 0.29% (3.42 mV) on the worst
rail (run 11).

The TopMetal1 straps also carry current along their length from the chip's
TopMetal2 straps, which is outside the block's sign-off. Any TopMetal2 strap
across the block shortens that path, and the integration notes give the share
of the limit that the block takes.

In release 1.4 the straps are placed from the floorplan. The rows are cut into
strips by the macros and their 5 um halos, and each strip gets a VDD and a VSS
strap within 4 and 10 um of each of its ends, or one pair at its centre where
it is narrower than about 24 um. The straps of each net are then filled in
evenly wherever two stand more than 200 um apart. This gives 16 straps of each
net, in pairs 6 um apart centre to centre. With the 1.0 straps, the rows of a
strip that ends at a halo are fed from one side only, and the drop along a rail
grows with the square of its unfed length. The compact specification holds the
block to its 5 mV share on each rail. The sign-off drop of the routed 1.4 block
is 1.32 mV on VDD and 1.12 mV on VSS at the workload's 58.01 mW (run 19).

Throughput
==========

Each lane takes one contribution a cycle. Three lanes take three a cycle, which
is 1.5 pixels a cycle at two bins a pixel. The input stream carries two pixels
a cycle. The dispatcher spreads pixels, not contributions, over the lanes'
queues of four entries. A queue's credit comes back four cycles after its pixel
is sent, five for the farthest lane with its register slice, so a lane fed
pixels of one bin runs dry before its credit returns. The rate therefore
depends on the table, and only the workload's table is held to the target. With
both input streams always valid and the output always ready, measured as
``contributions_per_cycle`` below over frames 2 to 4 of four frames of 1,682
beats, three lanes take, in releases 1.6 and 1.8 alike:

* 3.000 contributions a cycle with every pixel at two bins;
* 2.991 to 2.996 with the workload's table, in which each neighbor flag is set
  at random with a chance of one third (the workload's own frames give 2.987
  in 1.6 and 2.985 in 1.8);
* 2.98 to 2.99 with random tables of one to three bins a pixel;
* 2.957 with a pixel of three bins (radial and sector flags set) and one of one
  bin in every beat, and 2.986 with the two in the other order;
* one beat a cycle with pixels of one bin.

At the workload's rate a 0.5-Mpixel frame (2^19 pixels) takes about
2^19 x 2 / 3 = 349,525 cycles, or 3.39 ms at 9.7087 ns, plus a holdoff of at
most 1,040 cycles (10 us). At 200 frames/s a frame may take 5 ms, and even at
2.957 contributions a cycle it takes 3.44 ms.

Two figures are measured at the ports by the testbench workload.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Definition
     - Target
   * - ``contributions_per_cycle``
     - The contributions of a frame's pixel beats after its 32nd, divided by the
       cycles from the acceptance of its 32nd pixel beat to that of its last,
       with both input streams always valid, the output always ready, and the
       workload's table, in which each neighbor flag is set at random with a
       chance of one third. The first beats of a frame enter the skid buffers
       while the previous frame's merge still holds the lanes, so the window
       starts after them. The windows are those of three frames of about 2,200
       cycles each, with contributions and cycles summed over the three
       windows, and a holdoff of more than 64 cycles inside a window fails the
       run.
     - at least 2.97
   * - ``holdoff_cycles``
     - The longest run of consecutive cycles in which ``s_pix_tvalid`` is high
       and ``s_pix_tready`` is low, at the boundary after a frame that meets the
       condition of the turnaround section at its bound, with the next frame
       presented without gaps. That frame lasts at least 32,768 cycles from its
       32nd pixel beat to its last. Meanwhile the statistics unit works on the
       frame before it, in which every sector is valid and each of three
       clipping passes removes a sector, and the profile stream is stalled for
       2,048 cycles.
     - at most 1,040

Testbench runs
==============

The testbench drives the ports from case files that the reference model writes,
and compares every profile beat, all 64 bits, with the model's. It also checks
the frame number of every beat against its own count of the profiles taken
since the core reset. Each run is named after its plusargs (for example
``test=frame_number,seed=1``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``workload``
     - Throughput windows and holdoff under the turnaround condition, as in the
       section Throughput, and the rise of ``WAIT_COUNT`` after a short frame.
   * - ``bursts``
     - Same-bin bursts and repeats one to four cycles apart in each lane, with
       no input stall.
   * - ``edges``
     - Empty, masked and single-sector radial bins, neighbors of radial bins
       126 and 127, split weights summing to 256 and 257, and bin 1023 at the
       end of each frame.
   * - ``saturation+mismatch``
     - Saturating sums in the lanes and the merge, then frames whose streams
       disagree in length or are cut by ``tuser``.
   * - ``wrap``
     - Each lane alone past its count, weight and signal limits.
   * - ``clipping``
     - A different ``CLIP`` for each of six frames, each frame ending with one
       lane alone busy.
   * - ``registers``
     - Register defaults, byte strobes, channel orders, read-only and unmapped
       addresses, and counters read while frames run.
   * - ``core_reset``
     - A core reset in mid-frame while a profile leaves, and beats offered in
       the first cycle after it.
   * - ``reg_reset``
     - Register resets with a write response, a write address, write data or a
       read response held, each followed by an access in the first cycle.
   * - ``backpressure``
     - Long and random profile stalls, and the holdoff at boundaries where the
       merge does not wait.
   * - ``short``
     - Back-to-back short frames that make the merge wait, and a profile stall
       with radial bin 127 still in the statistics unit.
   * - ``frame_number``
     - Eleven profiles before a core reset, which cuts the last of them, and two
       after it. The frame number wraps from 7 to 0, frames 5 and 6 close with
       the error flag, and ``m_prof_tready`` is held low for 3,000 cycles at
       the last beat of profile 2 while frame 3 is merged (``FRAME_COUNT`` must
       rise from 3 to 4 meanwhile). The core reset falls at beat 64 of profile
       10 while frame 11 is received, and the two profiles after it carry 0
       and 1.

The sign-off allows twelve runs. The frame number run of release 1.1 took the
place of a run of its own for the mismatch case, which now follows the
saturation case in one run. Before the second case the testbench applies both
resets again and restarts the random sequences of the seed on the same edge,
so the second case sees the gaps and stalls of a run of its own and keeps all
of its checks.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells (estimate)
   * - Dispatcher
     - 1,500
   * - Lane, each
     - 6,000
   * - Merge
     - 1,500
   * - Statistics
     - 6,000
   * - Register bank, resets, clock gates
     - 1,500
   * - Total with three lanes
     - about 28,500

The lane count moves the size most. The first synthesis counted 2,374 cells in
the dispatcher, 5,083 to 5,112 in each lane, 1,484 in the merge, 6,311 in the
statistics unit and 372 in the register bank, resets and glue, 25,839 in all,
so ``LANES`` stays at 3. With two lanes
the block uses four two-port macros and the throughput target is missed: two
lanes take 2.00 contributions a cycle at two bins a pixel, and pixels of one
bin at five beats in six cycles, since ``s_pix_tready`` is low one cycle in
six.

512-bin derivative (release 1.7)
================================

Release 1.7 is the function of release 1.6 at 512 bins, 64 radial by 8
sectors, for a detector head of 0.25 Mpixel at up to 200 frames a second. With
half the radial bins, a bin of the derivative takes about the load that a bin of
the 1,024-bin block takes from 0.5 Mpixel. The lanes and the merge use the
kit's 512-word memories, and the block has an outline of its own.

Ports, widths, clocks, port budgets, modes, resets, scan (eight chains, 25 MHz
shift) and clock gating are those of release 1.6, and the throughput stays at
three contributions a cycle. The sections above apply to the derivative except
where this section states otherwise. The interface description, section
512-bin derivative (release 1.7), lists the differences seen at the ports and registers.

Bins and invalid records
------------------------

A bin number is ``radial * 8 + sector``, with ``radial = bin[8:3]`` in 0 to 63
and ``sector = bin[2:0]``. The neighbors are those of the section Number
formats, with radial bin 63 as the outermost in place of 127. The sector
neighbor wraps within the radial bin, so that of bin 511 is bin 504. The base
bin field keeps its 10 bits and its place in the table record (``[25:16]``) and
in the lane word (``[41:32]``). The lane SRAMs and the merged SRAM are addressed
by ``bin[8:0]``.

The rules of the section Number formats apply in their order, with a wider
rule 2. A record is invalid when any of the following holds:

* the base bin is 512 or more (record bit ``[25]`` set),
* the radial or the diagonal flag is set and the radial bin is 63,
* the weights whose flags are set add up to more than 256.

A pixel with an invalid record is dropped and adds one to ``INVALID_COUNT``. A
base bin of 512 or more is never folded onto another bin. A masked pixel is
dropped and not counted, whatever its base bin, because rule 1 comes first.

Tables of the 1,024-bin block
-----------------------------

A table written for the 1,024-bin block is not refused whole. Each record is
taken by the rules above.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Record of a 1,024-bin table
     - Outcome in the derivative
   * - Masked
     - dropped, not counted
   * - Base bin 0 to 503 (radial 0 to 62), any flags, weights within 256
     - binned as the same bin number
   * - Base bin 504 to 511 (radial 63), no flag or the sector flag alone
     - binned as the same bin number
   * - Base bin 504 to 511 with the radial or diagonal flag
     - dropped, counted in ``INVALID_COUNT``
   * - Base bin 512 to 1023
     - dropped, counted in ``INVALID_COUNT``
   * - Flagged weights above 256, any base bin
     - dropped, counted in ``INVALID_COUNT``

The profile then holds the inner 64 radial bins of that table, at that
table's radial bin width. Software tells this case from ``ID``, which names the
derivative, and from ``INVALID_COUNT``. If the table's radial bins reach the
frame's corner, the records from 512 up cover every pixel beyond half the
corner distance, about 61% of the frame (1 - pi / 8), so on a 0.25-Mpixel frame
``INVALID_COUNT`` reaches its limit of 0xFFFF within the first frame.

Fullest bin
-----------

The count N of a bin saturates at 4,095 contributions and the weight sum W at
2^20 - 1, which is 4,095.996 in 12.8. The fullest bin of a 0.25-Mpixel frame
with the beam at its centre is derived here, with the 1,024-bin block's figure
for 0.5 Mpixel beside it.

The derivation assumes a square frame (512 x 512 pixels for 0.25 Mpixel, 724 x
724 for 0.5 Mpixel) with the beam at its centre, radial bins of equal width,
and eight sectors of 45 degrees that start on a frame axis. The radial bins
reach the frame's corner. The specification implies this, because the outermost
radial bin has no radial neighbor, so no pixel may reach past its outer edge,
and every pixel that is not masked must fall in a bin. For a frame of side L
and R radial bins the width of a radial bin is therefore L / (sqrt(2) x R).

A pixel makes one contribution to its base bin and one to each flagged
neighbor, and its weights add up to 256 (1.0). A table that splits each pixel
by the area that falls in each bin flags a neighbor only where the pixel
reaches into it. A bin then takes one contribution from every pixel that
reaches into it, which is its N, and its W is the pixel area that falls in it.

The fullest radial bin lies just inside the midpoints of the frame's edges, at
a distance of L / 2 from the beam, where its circle still lies wholly on the
frame. One of its sectors holds about 2 x pi x (L / 2) x L / (sqrt(2) x R) / 8
= pi x L^2 / (8 x sqrt(2) x R) pixels, or 0.278 times the pixels of a frame
over R. For 0.25 Mpixel and 64 radial bins this is 1,137 pixels. A count over
the frame at 16 x 16 points a pixel gives the figures below. The last column
is the count for the workload of the section Throughput, which assumes two
contributions a pixel. A table that gives every pixel two contributions spread
evenly gives each bin about twice its area in contributions.

.. list-table::
   :header-rows: 1
   :widths: 24 13 11 14 18 20

   * - Frame and bins
     - Radial bin width, pixels
     - Fullest bin
     - Area, pixels (W)
     - Pixels reaching it (N)
     - N at two contributions a pixel
   * - 0.25 Mpixel, 512 bins (release 1.7)
     - 5.66
     - radial 44
     - 1,118
     - 1,355
     - 2,236
   * - 0.25 Mpixel, 1,024 bins
     - 2.83
     - radial 89
     - 562
     - 803
     - 1,124
   * - 0.5 Mpixel, 512 bins
     - 8.00
     - radial 44
     - 2,236
     - 2,572
     - 4,472
   * - 0.5 Mpixel, 1,024 bins (release 1.6)
     - 4.00
     - radial 89
     - 1,124
     - 1,456
     - 2,248

The fullest bin of the derivative at 0.25 Mpixel holds 1,118 pixels, the
load of the base block's fullest bin at 0.5 Mpixel within 1%. Its W of 1,118.0
is 27% of the limit, and its N of 1,355, or 2,236 at two contributions a pixel,
stays below 4,095. N would reach the limit only if the pixels around that bin
averaged 4,095 / 1,118 = 3.7 contributions each, near the maximum of four.

A 0.5-Mpixel frame on the derivative puts 2,236 pixels into its fullest bin.
Its W stays below the limit, but at two contributions a pixel its N of 4,472
saturates the count, and the beats of the fullest radial bins carry the
saturation flag. A table that splits by area gives 2,572 contributions there
and stays below the limit. A 0.5-Mpixel frame therefore needs the 1,024-bin
block.

Merge and frame turnaround
--------------------------

The merge sweeps addresses 0 to 511, one a cycle, as the section Merge and
frame turnaround describes for 1024 addresses. No lane reads its SRAM for a
contribution before the edge after the sweep clears address 511, and the first
contribution of a frame may address bin 511. W is the edge of the last write
and R the edge of the first sweep read.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Edge
   * - Last contribution written
     - W
   * - Idle flags and start decision registered, first sweep read
     - R, at most W + 4
   * - Last sweep read (address 511)
     - R + 511
   * - Last clear (address 511)
     - R + 512
   * - First read of the next frame
     - R + 513
   * - First write of the next frame
     - R + 516

The holdoff is therefore at most 4 + 516 = 520 cycles. The design must keep it
at or below 524, which leaves four cycles to the limit of 528. The limit is the
base block's 1,040 cycles less the 512 words that the merge no longer sweeps.

The limit holds under the condition of the base block. The statistics unit
needs at most 240 cycles per radial bin with the profile stream ready, which is
64 x 240 = 15,360 cycles a frame, and a stalled profile stream adds the length
of its stall. The 528-cycle limit therefore holds for a frame that lasts at
least 32,768 cycles from its first to its last contribution, while the profile
stream is stalled for no more than 2,048 cycles in that frame. The statistics
unit then releases the single-port SRAM 32,768 - 15,360 - 2,048 = 15,360
cycles before the merge needs it. The merge does not wait in any frame that
lasts at least 15,360 cycles plus the stall. A 0.25-Mpixel frame takes
2^18 x 2 / 3 = 174,763 cycles (1.70 ms), over five times the condition's
length. For a shorter frame, or a longer stall, the merge waits, and each cycle
that it waits with every lane idle counts in ``WAIT_COUNT``.

The workload's ``holdoff_cycles`` is held to 528 under this condition and its
``contributions_per_cycle`` to at least 2.97, as in the section Throughput.
After a core reset the clear sweep writes zero to the 512 words of every lane
SRAM in 512 cycles, and both input ``tready`` stay low until it ends. They rise
on the 513th ``core_clk`` edge after the edge at which the domain leaves reset.

Statistics, profile and registers
---------------------------------

The statistics unit handles radial bins 0 to 63 in order and reads the words
``r * 8 + 0`` to ``r * 8 + 7`` for radial bin r. A profile has 64 beats, with
``m_prof_tlast`` on the 64th, the beat of radial bin 63. The beat layout is
that of release 1.6, with the radial bin in ``[58:52]`` (0 to 63), the
saturation flag in ``[59]``, the error flag in ``[60]`` on all 64 beats of a
frame closed with the error flag, and the frame number in ``[63:61]``, which
advances when the 64th beat is taken.

``STATUS``, ``CLIP``, the counters and every other register are those of
release 1.6. ``ID`` reads 0x415A_3501. Its bits ``[31:8]`` (0x415A35, "AZ5" in
ASCII) differ from the 1,024-bin block's 0x415A49 ("AZI"), so software tells the
bin count from ``ID`` alone. Bits ``[7:0]`` are the derivative's revision, 0x01.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 38 16 22

   * - Memory
     - Macro
     - Size, um
     - Area, um2
   * - Lane signal and weight SRAMs, six
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 6 x 150,650 = 903,901
   * - Merged SRAM
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 150,102
   * - Total
     -
     -
     - 1,054,003

The 1,024-word macros take 1,848,950 um2, so the macros shrink by 43%. Each
macro keeps its width and pin edge, and only its height changes (219.77 um in
place of 385.37 um, and 191.34 um in place of 336.46 um). Contents, ports and
the use of each port are those of the section Units and pipeline.

SRAM timing budgets
-------------------

The budgets are derived as in the section Timing budgets, from the macros'
Liberty at the slow corner (1.08 V, 125 C) and, for hold, the fast corner. The
read figures are the ``cell_rise`` tables of ``A_DOUT``, which lie above the
``cell_fall`` tables. The constraints are the ``setup_rising`` and
``hold_rising`` tables of the port A pins, and those of port B are the same.
The representative point is the tables' index point of 107 ps of slew on the
clock and on the pin, with a load of 5.1 fF, about one flip-flop input and its
wire.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Slow corner, ns
     - 2P 512x32
     - 2P 1024x32
     - 1P 512x64
     - 1P 1024x64
   * - Clock to read data, whole table
     - 6.56 to 6.86
     - 7.41 to 7.71
     - 6.42 to 6.73
     - 7.27 to 7.58
   * - Clock to read data, representative point
     - 6.61
     - 7.47
     - 6.47
     - 7.33
   * - Setup, address
     - -0.60
     - -0.60
     - -0.60
     - -0.60
   * - Setup, data and bit mask
     - -0.80
     - -0.80
     - -0.77
     - -0.77
   * - Setup, ``MEN``, ``WEN``, ``REN``
     - 0.45, 0.44, 0.12
     - 0.45, 0.44, 0.12
     - 0.45, 0.44, 0.12
     - 0.45, 0.44, 0.12
   * - Hold, address, at the smallest slews
     - 0.85
     - 0.85
     - 0.85
     - 0.85
   * - Hold, data and bit mask, at the smallest slews
     - 1.03
     - 1.03
     - 1.05
     - 1.05

The read path shortens by 0.85 ns. With the late derate the worst two-port
read takes 6.86 x 1.05 = 7.21 ns against 9.7087 - 0.29 = 9.42 ns, which
leaves 2.21 ns where the 1,024-word macros leave 1.32 ns. Read data is still
registered at the macro pins with no logic in between, as the loop's timing
expects.

The pin constraints of the 512-word macros equal those of the 1,024-word
macros table by table, since the periphery is the same. A path into a macro
has 9.42 - 0.5 = 8.92 ns from its launch to the macro's early clock, of which
the enable pins take at most 0.45 ns at the representative point and 0.97 ns
at the tables' largest slews. At the fast corner the hold is 0.34 ns on address
pins and 0.39 ns on data and mask pins (0.41 ns on the single-port macro), as
before. The hold table of the section SRAM hold therefore applies unchanged.
The fastest clock to read data at the fast corner is 2.35 ns on the two-port
and 2.32 ns on the single-port macro (2.68 and 2.64 ns for the 1,024-word
macros), still far above the register hold plus the 0.5 ns lead.

Power
-----

The workload's power is checked at the typical corner. The macros' typical
Liberty gives the energy of an access on the clock pin's ``internal_power``,
for a read (``MEN`` and ``REN``) and for a write (``MEN`` and ``WEN``), and the
leakage in ``cell_leakage_power``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Typical corner
     - 2P 512x32
     - 2P 1024x32
     - 1P 512x64
     - 1P 1024x64
   * - Read, pJ
     - 36.01
     - 48.27
     - 68.90
     - 91.83
   * - Write, pJ
     - 42.32
     - 58.92
     - 80.02
     - 110.92
   * - Leakage, uW (slow corner)
     - 0.32 (1.91)
     - 0.64 (3.81)
     - 0.40 (2.61)
     - 0.79 (5.23)

A lane SRAM reads and writes each contribution's bin, so its energy for each
contribution falls to (36.01 + 42.32) / (48.27 + 58.92) = 0.731 of the
1,024-word macro's. The merged SRAM is written once and read once for each of
its 512 words a frame, half the accesses of the base block, at 0.734 of the
energy each. Leakage is below 10 uW in all and is left out.

The workload's power is the energy of its run over the run's length. The
derivative's workload runs the same two frames as release 1.6's, but its run
ends sooner, because the statistics of the last frame take 64 radial bins of
169 cycles in place of 128, and the merge waits less. The run is 50,450 cycles
against 67,020 (the bench's cycle counts in runs 25 and 24). The groups that
follow the workload's activity, the memories and the logic, therefore scale by
67,020 / 50,450 = 1.328. The clock trees and the flip-flops, most of which are
clocked on every cycle, keep their power per cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Group
     - Release 1.6, mW
     - Release 1.7 (expected), mW
     - Derivation
   * - Lane SRAMs, six
     - 31.20
     - 30.30
     - x 0.731 x 1.328
   * - Merged SRAM
     - 1.44
     - 0.70
     - x 0.734 x 0.5 x 1.328
   * - Flip-flops
     - 17.36
     - 17.36
     - as 1.6
   * - Clock trees and gates
     - 5.68
     - 5.68
     - as 1.6
   * - Logic
     - 3.26
     - 4.33
     - x 1.328
   * - Total
     - 58.95
     - 58.37
     - goal 59.0

The 1.6 groups are those of run 23. The expected total lies 0.6 mW under the
goal, so the goal leaves almost no margin for the derivative. The energy of a
run is expected to fall from 38.4 uJ to about 28.6 uJ. The measured power of
each group is set beside this expectation in the release record of 1.7.

Outline
-------

The outline follows the rule of release 1.4 at 65% starting utilization. The
core area is the cell area of the scan netlist, as the floorplan stage measures
it, plus 1,054,003 um2 of macros, over 0.65. The core width is the square root
of 1.5 times that area, rounded up to whole sites of 0.48 um, and its height is
the square root of the area over 1.5, rounded up to whole rows of 3.78 um. The
die adds the margins of the base block, 6.72 um on each side in x and 7.56 um
in y. The specification's limits bound the netlist to 450,000 to 500,000 um2 of
scan cells, which gives the window below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 14 20 16

   * - Scan cells, um2
     - Core area, um2
     - Core, um
     - Sites x rows
     - Die, um
     - Die area, um2
   * - 450,000
     - 2,313,851
     - 1,863.36 x 1,243.62
     - 3,882 x 329
     - 1,876.80 x 1,258.74
     - 2,362,403
   * - 500,000
     - 2,390,774
     - 1,894.08 x 1,262.52
     - 3,946 x 334
     - 1,907.52 x 1,277.64
     - 2,437,124

The die area goal of the derivative, 2,355,000 to 2,440,000 um2, holds both
ends of the window. The outline is derived from the first scan netlist of the
derivative and fixed from then on, whatever cell area a later netlist has.
The first scan netlist of the derivative measured 475,498 um2 of cells in the
floorplan stage. With the macros that asks for 2,353,078 um2 of core, which
gives 3,915 sites by 332 rows, a core of 1,879.20 x 1,254.96 um and a die of
1,892.64 x 1,270.08 um (2,403,804 um2). The starting utilization is 64.86%.

Spare cells
-----------

The derivative has the spare islands of release 1.5: the same 21 cells an
island, two scan flip-flops on their region's clock in the nearest chain with
D on a tie low and the reset pin on a tie high, and the two islands nearest the
register bank's flip-flops on ``reg_clk``. They are placed after global
placement in every region of logic. The spare check holds the routed layout to
these largest distances from a logic cell to the nearest spare, derived for
this floorplan from run 25:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Spare
     - Limit, um
     - Largest, um
     - 99% within, um
   * - any gate kind
     - 300
     - 253.6 to 296.8
     - 136.3 to 140.8
   * - ``sg13g2_sdfrbpq_1`` on ``core_clk``
     - 340
     - 332.4
     - 222.6
   * - ``sg13g2_sdfrbpq_1`` on ``reg_clk``
     - 840
     - 831.7
     - 812.8

The largest gate distance is that of one slew repair buffer in the band under
the single-port macro. The ``reg_clk`` figure is that of the register reset synchronizer,
whose two flip-flops stand by the control pins in the centre of the south edge,
830 um from the register bank in the south-west. Every other ``reg_clk``
flip-flop is within the islands' reach of the register bank.

Power count
===========

The workload's power is the sign-off's power analysis at the typical corner
(1.20 V, 25 C) over the whole workload run, and the static drop is taken on VDD
and VSS at that power. The analysis evaluates a memory's access states, the
``when`` conditions of its clock pin in the macro Liberty, with each enable pin
taken as an independent signal. Where two enable pins of one port share a net,
as ``MEN`` and ``REN`` of a lane memory's read port and ``MEN`` and ``WEN`` of
its write port in releases 1.0 to 1.7, each access is then counted at the
square of its enable's duty.

Every power figure of every release is corrected by one rule. The access power
of each memory is counted again from the run's activity with the pins of one
net taken once, a pin on an inverter's output taken as the complement of its
input, and the merged memory's ``WEN`` taken to imply its ``MEN``, since the
merge enables the memory on every write. The difference from the analysis's
count is set, per instance of each macro, as the configuration's
``power.macro_mw``, so that the sign-off's own power and drop include it.
``make sram-power`` gives the figure from a sign-off run. The corrected power
of each release is given in the release history and the integration notes.

Release 1.8
===========

Release 1.8 is release 1.7 with each memory access switched by one pin and with
lower power. The function, ports, registers, pins, outline, macro arrangement,
grid and spare islands are those of 1.7, and ``ID`` stays 0x415A_3501.

Memory enables
--------------

Each port of a lane memory switches its access by the macro enable alone. An
access of the macro is ``(WEN | REN) & MEN``, so the accesses are those of 1.7,
and the analysis counts each access state on one switching pin at its duty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro, port
     - ``MEN``
     - ``REN``
     - ``WEN``
     - Held-enable cost
   * - Lane 2P 512x32, port A (read)
     - read enable
     - 1
     - 0
     - 0.32 pJ a cycle with ``MEN`` low
   * - Lane 2P 512x32, port B (write)
     - write enable
     - 0
     - 1
     - 0.54 pJ a cycle with ``MEN`` low
   * - Merged 1P 512x64
     - read or write
     - not write
     - write
     - none

The held enables cost 6 x (0.32 + 0.54) pJ x 103 MHz x 16% of the run, about
0.1 mW on the workload. The single-port memory needs both ``REN`` and ``WEN`` to
tell a read from a write, so it keeps them switching, and its correction of
0.075 mW stays in ``power.macro_mw``.

Power of release 1.8
--------------------

The accesses that the function needs cost 41.8 mW over the workload counted at
their duty, and 48.4 mW while a frame streams. The 59.0 mW goal leaves 17.2 mW
for flip-flops, clock trees and logic, which drew 27.4 mW in 1.7. The lanes
carry a contribution on 99.5% of streaming cycles, so gating empty cycles pays
only in the idle tail, the merge and the statistics unit, and the goal is not
expected to be met. Release 1.8 loads two groups of registers only on the
cycles that carry their data:

- Each lane's two forwarding copies of the written word load only when a
  contribution in the address or the multiply stage reads the same bin.
- The dispatcher's word register of each lane, the farthest lane's extra
  register and each lane queue's input register load only with a beat for that
  lane.

The supply figure for the chip is the power over frame 1 of the workload, from
its first pixel beat taken to its last, with the same correction. The bench
prints the window as ``stream_start_ns`` and ``stream_end_ns``.
