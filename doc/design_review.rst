=========================
Weald-AZI design review
=========================

The table lists the faults found in the plan before design work (R1 to R8) and
in the revised plan (C1 to C4), and those found in the plans of later changes
(E1 to E6 for the frame number of release 1.1, G1 to G9 for the power recovery
of release 1.2, H1 to H8 for the 120 MHz grade of release 1.3, J1 to J11 for the
compact derivative of release 1.4, K1 to K13 for the spare cells and core tree
of release 1.5, of which K1 to K4 came from the plan's own review and K5 to K13
from a reviewer given only the requirements and the plan, and L1 to L19 for the
metal revision 1.6, of which L1 to L4 came from the plan's own review and L5 to
L19 from a reviewer given only the requirements and the plan of the change, and
M1 to M17 for the 512-bin derivative 1.7, of which M1 to M3 came from the
plan's own review and M4 to M17 from a reviewer given only the requirements and
the plan of the derivative, and N1 to N17 for the power of every release and
release 1.8, of which N1 to N5 came from the plan's own review and N6 to N17
from a reviewer given only the requirements and the plan of 1.8).
Each was shown with a concrete failing case, and the plan was fixed for every
one of them but K9 and the open rows of N. Rows marked "no fault" record a reading that was checked and
found correct. The specification describes the
design as fixed. A row stays open until the named test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 18 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With ``tready`` registered on both input streams, a one-cycle gap on
       the table stream lets a pixel beat transfer alone, and every later pixel
       of the frame pairs with the wrong record. Gating each ``tready`` with the
       other stream's ``tvalid`` leaves 9.709 - 4.85 - 3.9 - 0.29 = 0.67 ns for
       a pin-to-pin path that needs about 0.84 ns at the slow corner.
     - high
     - Each stream has its own two-entry skid buffer with ``tready`` registered
       from its fill level, and beats pair in order at the buffer heads. No path
       runs from port to port.
     - every bench run, with independent random gaps on both input streams
     - closed: every run passes at commit 927e954; the workload and bursts runs keep one stream free of gaps to measure their figures
   * - R2
     - A core reset while two pixel beats sit in the buffer and the table stream
       has a gap leaves the streams two beats apart for good. One short table
       frame does the same without a reset.
     - high
     - ``s_tab_tuser`` marks the first record of a frame. After a core reset or
       a mismatched frame, each stream discards beats until its next
       ``tuser``. A mismatched frame is flagged and an interrupted one gives no
       profile.
     - core_reset with the sources left running, mismatch with a short table
       frame followed by frames that must be bit-exact
     - closed: core_reset and mismatch pass
   * - R3
     - Empty sectors are common at large radii and behind the beamstop. A
       divider given 0/0 returns all ones, so six sectors at 100.0 and two empty
       ones report about 16,459. With k below 1 a pass can clip every sector and
       the next pass divides by zero.
     - high
     - A sector with zero weight sum has no mean and is left out of every pass.
       A pass that would remove every kept sector keeps the previous set. A
       radial bin with no kept sector sends zeros, and every beat carries its
       kept count.
     - edges, with empty sectors, a fully masked radial bin and k = 0.5
     - closed: edges passes
   * - R4
     - Metal1 and Metal5 both run horizontally in the kit. A Metal5 strap
       reaches only the rail under it. Six of every seven VDD rails float and
       the grid check fails.
     - high
     - The Metal1 rails join vertical TopMetal1 straps through stacked vias.
       Metal5 straps over the macros join their Metal4 supply pins to
       TopMetal1.
     - the unconnected-supply check of CI at placement, sign-off grid and ir
     - closed: the placement check passes and fails on a kept bad input (run 2); sign-off grid and ir pass, with a static drop of 0.29% (run 7)
   * - R5
     - A 200 um lane channel of 137,098 um2 holds one lane at 92% and lane 1
       with the merge adders at 115%, against 24% in the rest of the core.
       Placement would push the loop logic and read registers hundreds of um
       from their pins.
     - high
     - Channels of about 350 um, for about 65% local density. The lane pairs
       take about 1,120 um of the 1,710 um height.
     - trial placement with a density picture of each channel in its run
       record, the CI floorplan check
     - closed: run 2, channels of 348 um filled to 55, 36 and 13% of their area; the routed block has no router violation (runs 3 and 4)
   * - R6
     - The holdoff bound was stated for frames of 49,152 pixels at 1.5 pixels a
       cycle. A frame of one-bin pixels runs at two pixels a cycle and lasts
       24,576 cycles, so the sweep waits about 8,192 cycles for the statistics
       unit and the holdoff nears 9,200 cycles. A stalled profile stream makes it
       unbounded.
     - medium
     - The condition is stated in cycles. The limit holds for frames of at
       least 32,768 cycles with the profile stream stalled for no more than
       2,048 cycles in the frame. Statistics takes at most 30,720 cycles a
       frame, and ``WAIT_COUNT`` counts any extra wait.
     - workload, measuring the holdoff after a frame at the condition's bound
       and checking ``WAIT_COUNT`` against the extra wait after a shorter one
     - closed: workload passes, 1,017 cycles
   * - R7
     - Error counters on ``reg_clk`` miss core events. A flag raised between
       two ``reg_clk`` edges is not sampled, and two invalid records in one
       beat give one pulse. Four events can then count as one.
     - medium
     - The counters stay in the core domain, count up to two a cycle and
       saturate. The register bank reads them over the timed path, and a core
       reset clears them.
     - registers, with invalid records in consecutive beats and in both halves
       of one beat, against the model's counts
     - closed: registers passes
   * - R8
     - A reset of one domain drops ``m_prof_tvalid`` without a handshake, or
       clears an AXI4-Lite response that the master still waits for, while the
       partner is not in reset.
     - medium
     - ``core_rst_n`` resets the three stream interfaces and ``reg_rst_n`` the
       AXI4-Lite interface, as the AXI protocols require, and each partner is
       reset with its interface. Every profile beat carries its radial bin, so
       a cut profile can be detected.
     - core_reset and reg_reset, each resetting the testbench's partner on
       that interface with the block
     - closed: core_reset and reg_reset pass
   * - C1
     - The first contribution of a frame can address bin 1023 and read it on
       the edge that clears it, so the new frame starts from the old sum.
     - high
     - Every lane read is held until the edge after the last clear, which costs
       one cycle of holdoff.
     - edges, which sends each lane's first contribution of a frame to bin 1023
     - closed: edges passes
   * - C2
     - An asynchronous reset of one domain changes registers at a time unrelated
       to the other clock, so the other domain can capture a counter or a clip
       setting that is neither the old nor the new value.
     - high
     - Each domain asserts and releases its reset synchronously, and every
       register that needs a reset uses it as a synchronous reset.
     - core_reset and reg_reset, and the sign-off crossing check
     - closed: core_reset and reg_reset pass, and so does the sign-off crossing check (run 4)
   * - C3
     - Hold on the paths between ``core_clk`` and ``reg_clk`` depends on the
       skew between the two clock pins, which had no limit.
     - medium
     - Integration limits that skew to 0.10 ns, and the constraints add it to
       the setup and hold uncertainty of the paths between the clocks (0.39 and
       0.15 ns).
     - sign-off timing at the slow and fast corners
     - closed: sign-off setup and hold pass in both modes at every corner (run 4)
   * - C4
     - A pixel frame that lacks its ``tlast`` runs into the next frame's
       ``tuser`` beat, which is consumed, so two frames are summed into one
       profile with no error flag.
     - high
     - ``tuser`` inside an open frame closes it with the error flag without
       consuming the beat, which starts the next frame.
     - mismatch
     - closed: mismatch passes

Findings at closure
===================

The rows D1 to D8 were found by reading the signed-off design and its records
after RTL freeze. None needed an RTL change. Each is closed by the test, run or
document named in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 18 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The saturation run puts so many contributions on one bin that every
       lane passes the limit and the merge saturates the sum whatever a lane
       did. A lane that wraps instead of saturating is hidden whenever the
       other lanes' sums push the merged field over its limit.
     - medium
     - A run in which each lane alone holds one bin and passes one field's
       limit by less than a third of it: 4,300 contributions of weight 1 for
       the count, 4,300 of weight 255 for the weight sum and 320 of the
       largest value for the signal sum.
     - wrap, and the planted fault ``lane_wraps``
     - closed: wrap passes and fails on each of the three wrapping mutations,
       in every lane and in each lane alone (12 variants); the faults check
       catches ``lane_wraps`` in wrap (run 7)
   * - D2
     - The holdoff figure came from boundaries at which the statistics unit
       was idle, outside the condition under which the limit is stated.
     - medium
     - The workload run measures the holdoff after a frame of 33,165 cycles
       from its 32nd pixel beat to its last, while the statistics unit works
       at 169 cycles per radial bin (every sector valid, three passes that
       each remove a sector) and the profile stream is stalled for exactly
       2,048 cycles. The next frame is shorter than the condition allows, and
       the run checks that ``WAIT_COUNT`` rises by exactly the extra wait.
     - workload
     - closed: 1,017 cycles at the bound, and 4,469 waiting cycles counted
       after the short frame (run 7)
   * - D3
     - Mutant draws other than the sign-off's left survivors: a lane's idle
       flag and its reset, a statistics overflow flag, a register bank strobe
       and four lost resets.
     - medium
     - New cases for each: clipping frames that end with one lane alone busy,
       a CLIP write with only ``wstrb[0]``, a profile stall with radial bin
       127 still in the statistics unit, and register resets with an address,
       data or response held. Three survivors cannot change any port and are
       listed below.
     - clipping, registers, short, reg_reset
     - closed: every mutant of the draws with seed 1 and seed 2 is caught but
       the three equivalent ones
   * - D4
     - The sign-off faults check had nothing to judge, so no run showed that
       the bench catches the hazards that the reviews found.
     - medium
     - Five planted faults, each a patch that the named run must fail: the
       forwarding from the previous cycle's sum removed (bursts), the hold
       released one edge early (edges), a wrapping lane (wrap), ``tuser``
       ignored inside an open frame (mismatch) and an empty sector kept in the
       mean (edges).
     - sign-off faults
     - closed: 5 of 5 caught (run 7)
   * - D5
     - The kit's extra DRC rules had never run on the layout.
     - medium
     - One run of the whole deck with a configuration of its own.
     - drc with extra rules
     - closed: no marker on the layout before fill (run 6), and none on the
       release GDS with fill, after the fill step's spacing was mended (run 11)
   * - D6
     - The loop slack script read about 100 ps less than sign-off's timing on
       the same path, and the hand-off SPEF was not sign-off's.
     - medium
     - The layout tool's own extraction gave 3.0% more capacitance than
       OpenRCX on the same rules. Parasitics are now extracted by OpenRCX with
       the kit's rules and the corner scales that sign-off uses, and the loop
       report loads one corner a session.
     - ``make loop-slack``, ``make views``
     - closed: the loop report equals sign-off within 1 ps (run 5)
   * - D7
     - The synthesis warning MAP-008 was not explained.
     - low
     - The warning names the scan bypass of the reset synchronizers and the
       CLIP capture in the sector means unit. Neither can glitch in
       functional operation, for the reasons given in the tools notes.
     - scratch synthesis runs with each site removed
     - closed: documented, no cell change needed
   * - D8
     - The integration notes called the IR figures estimates after the drop
       analysis had run, and their status predated closure.
     - low
     - Every document brought in line with the closing sign-off run.
     - this review, the README and the integration notes
     - closed (run 7)

Review of the release 1.1 change
================================

Release 1.1 drives the frame number on bits ``[63:61]`` of every profile beat,
as an ECO on the routed 1.0 layout. The change was worked through the cases
below before its RTL patch was written and again on the routed result. Each row
is closed by the test or run that it names.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 18 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The last beat of profile n is held at the port by ``m_prof_tready``
       while frame n + 1 is merged and its first beat waits in the skid entry.
       A number advanced when the statistics unit starts a profile would change
       under the held beat.
     - high
     - The number advances on the transfer of the last beat at the port
       (``m_prof_tvalid``, ``m_prof_tready`` and ``m_prof_tlast`` high), from
       the output register's own state.
     - frame_number (3,000-cycle hold across the next merge), planted fault
       ``frame_number_ignores_ready``
     - closed (run 12)
   * - E2
     - A core reset arrives at beat 64 of a profile. A number that survives
       the reset gives the first profile after it a number other than 0.
     - medium
     - The number is cleared by the synchronized core reset that clears the
       output register.
     - frame_number (reset in mid-profile), planted fault
       ``frame_number_kept_by_reset``
     - closed (run 12)
   * - E3
     - A frame closes with the error flag. A number that counts only clean
       frames makes the framer report a lost profile that was delivered.
     - medium
     - Every last-beat transfer counts, whatever bit 60 holds.
     - frame_number (frames 5 and 6 close with the error flag), planted fault
       ``frame_number_skips_error_frames``
     - closed (run 12)
   * - E4
     - A framer that compares the number with ``FRAME_COUNT`` modulo 8 sees a
       mismatch while a profile waits at the port, since ``FRAME_COUNT`` counts
       at the merge.
     - low
     - The interface description states that the two differ while a profile
       waits, and that ``reg_rst_n`` leaves the number unchanged.
     - interface description, section Profile beat
     - closed
   * - E5
     - Bits ``[63:61]`` become outputs against the east edge's 4.4 ns budget,
       but their pins lie at y = 516 um, 300 to 450 um north of the profile
       output register. Flip-flops placed by that register would drive the
       long wire on the output path.
     - medium
     - The new flip-flops stand beside the output buffers of bits ``[63:61]``,
       so the long wire lies on the enable path, whose budget is internal.
     - ECO run: output setup slack 4.131 ns at the slow corner, and the
       sign-off timing of both modes at every corner
     - closed (run 12)
   * - E6
     - A new flip-flop left out of the chains cannot be tested, and one
       stitched between flip-flops of the two clocks would need a lockup
       latch.
     - low
     - They join chain 1 between two ``core_clk`` flip-flops of the profile
       output register (631 to 634), and the chain description is traced from
       the routed ECO database.
     - scan shift on the ECO netlist, chain description of the 1.1 views
     - closed (run 12)
   * - G1
     - The tree of release 1.2 reached the registers about 0.3 ns later than
       that of 1.1 in its first layout. A chip that keeps the balance it made
       for 1.1 sees every port path move by that much, and a root cell of
       another size changes the load on the chip's clock net.
     - high
     - The port budgets count from the mean arrival at the port registers, so
       the block's own paths keep their budgets. The 1.2 timing models carry
       the new insertion delay in their arcs and are checked against the
       budgets and the routed timing at every corner. The integration notes
       give the insertion delay of both releases, and the chip must rebalance
       to the 1.2 models. The root cell on ``core_clk`` is an ``sg13g2_inv_4``,
       whose input the LEF and the models state.
     - views of 1.2 (timing models against the budgets, models under a chip
       top), integration notes, section Changes in release 1.2
     - closed (run 15): the chip rebalances to the 1.2 models
   * - G2
     - With the 1,785 gated flip-flops on gates of eight, the first 1.2 tree
       had 1,339 buffers against 938 in 1.1, where the gates' 3,521 sinks
       would need about 650. The extra buffers pad the free-running branches
       to the gates' delay and switch on every edge.
     - high
     - Each enable keeps one gate (236 gates to 36), so the tree behind a gate
       switches only with its enable, and the leaves aim at a slew of 0.2 ns.
       The buffers of the free-running part fell, and the tree's power with
       the gates fell from 7.40 to 5.35 mW. The buffer budget of about 650 was
       not taken: 1,067 buffers stand, many of them behind gates.
     - workload power and the tree report by level in the run record
     - closed (run 15)
   * - G3
     - From 60.38 mW the goal needs 1.38 mW more, and only the tree and the
       gates can give it.
     - medium
     - The two tree changes of G2 gave 2.2 mW. The goal stays the
       specification's 59.0 mW.
     - sign-off power and goals
     - closed (run 15)
   * - G4
     - A gate costs about 2.2 + 1.5 d uW for an enable on a share d of the
       cycles, and saves about 2.6 (1 - d) uW a flip-flop. The dispatcher's
       enables are on most cycles, so its gates may cost more than they save.
     - medium
     - Measured on the workload: the dispatcher drew 4.04 mW in 1.1 and
       3.70 mW in 1.2, so its gates stay.
     - power by unit in the run record
     - closed (run 15)
   * - G5
     - A ``sg13g2_slgcp_1`` driving eight flip-flops and 100 um of wire gives
       about 163 ps of slew at the typical corner, over the 150 ps limit of
       sign-off, and the cell has no larger size.
     - medium
     - After one gate per enable every inferred gate drives a tree of buffers
       or a few flip-flops nearby. Sign-off's worst clock-pin slew is 128 ps
       at the typical corner.
     - sign-off clocks and electrical
     - closed (run 15)
   * - G6
     - Setup fell from 1.542 to 0.96 ns in the first layout although the gates
       take the enable muxes off the data paths. The loss must come from the
       clock, and the plan spends margin without naming the cause.
     - medium
     - The worst paths of 1.2 are listed with their clock arrivals in the run
       record, and the loop slack is reported apart at both corners.
     - run record, ``make loop-slack``
     - closed (run 15)
   * - G7
     - The abstract's pin antenna figures are only compared. A pin whose
       first gate became smaller lets a chip wire that passed against 1.1
       break the antenna ratio.
     - medium
     - The 1.2 LEF is compared with 1.1's pin by pin, and every pin whose
       gate area fell or whose metal area rose is listed in the integration
       notes with its figures.
     - LEF comparison, integration notes
     - closed (run 15)
   * - G8
     - A gate whose enable comes from a chain flip-flop can stay open through
       a shift pattern of ones, so a test enable left low may not break the
       shift.
     - low
     - The floorplan and scan check fails on any clock gate whose test enable
       is not ``scan_en`` (kept bad layout ``floorplan_gate_faults.def``), and
       the shift of pseudo-random data through the chains fails on the kept
       copy with one gate's test enable tied low.
     - ``make power-ci-flow``, ``make power-scan-shift``
     - closed (run 15)
   * - G9
     - The plan's counts do not add up (1,785 + 4 + 144 is not 1,926), and its
       hold of +0.075 ns is below 1.1's +0.091 ns.
     - low
     - 1.1 has 1,929 flip-flops that load under an enable (1,926 of 1.0 and
       the three of the frame number): 1,785 gated, 4 in sets of one, and 140
       counters and one-bit control flags (``u_merge.wait_count`` and
       ``frame_count`` among them) whose enable synthesis kept in their logic. The hold margin after the
       tree is 0.13 ns in 1.2, and sign-off's worst hold is +0.092 ns.
     - synthesis log, sign-off slack
     - closed (run 15)
   * - H1
     - The SRAM reads of the 1.2 layout keep +0.17 to +0.56 ns at 120 MHz
       only because the macro clocks run ahead of the read registers. A new
       tree with 0.26 ns of skew may keep less of the lead, and an early macro
       clock takes the same time off the hold of the read registers and off
       the setup of the macro inputs.
     - high
     - The 0.5 ns lead stays a target of the tree stage and is measured after
       it: the macro clock pins switch 0.40 to 0.53 ns ahead of the mean
       register arrival at the slow corner, 0.24 to 0.34 ns ahead of their
       read registers. Read setup keeps +0.186 ns, read hold +2.356 ns at the
       fast corner, the macro inputs more than 0.3 ns of setup. The worst hold,
       +0.083 ns at a macro address pin, comes from the macro's own 0.295 ns
       hold requirement. Larger leads were tried and cost insertion delay.
     - ``make path-classes`` (``sram_reads.txt``), run record 17
     - closed (run 17)
   * - H2
     - The insertion delay of 1.2 (2.18 ns) and of the trial (1.49 ns) are not
       given as the same measure, nor at the fast corner, nor for ``reg_clk``,
       and the chip sees every port path move when the insertion delay moves.
     - medium
     - Both figures are sign-off's mean register arrival at the slow corner.
       The run record gives the mean, earliest and latest arrival of each tree
       at both corners for 1.2 and 1.3, and the register tree stays within
       0.03 ns of the core tree. The integration notes give the new insertion
       delay at both corners and the ``core_clk`` pin load, and the timing
       models carry them.
     - run record 17, integration notes (Changes in release 1.3)
     - closed (run 17)
   * - H3
     - Without an RTL change the divider (-0.101 ns) and a lane multiply stage
       (-0.057 ns) rest on where one tree puts their clock gates, and the loop's
       slack at 120 MHz is not given.
     - high
     - Measured on the routed 1.2 layout at 120 MHz first (34 endpoints, worst
       -0.254 ns, statistics and lane multiply). Laid out at the grade's
       period, no statistics or lane path comes within 0.3 ns of failing, in
       every layout with the tree builder's trunk the worst setup is +0.17 ns
       or more, and the loop
       keeps 1.806 ns at the slow corner and 5.516 ns at the fast one. No
       report showed a path that the layout cannot close, so the RTL stays that
       of 1.1.
     - sign-off slack, ``make path-classes``, ``make loop-slack``, run record 17
     - closed (run 17)
   * - H4
     - A period taken from the environment times 1.3 at 103 MHz where a step
       does not set it, and a value left in the shell times 1.0 to 1.2 at
       120 MHz.
     - high
     - The period is set by the 1.3 synthesis rule, the 1.3 layout settings,
       the 1.3 view recipes and the 1.3 configuration, and make removes the
       variable from every other recipe's environment. One such leak synthesized
       the 1.0 netlist at 8.33 ns during the work and was found by the moved
       pins. The handed-off SDC is written from the routed layout with the
       periods as numbers. Sign-off's period limit fails a 1.3 step at
       103 MHz. 1.0 to 1.2 rebuild byte for byte, and the record check holds
       their figures.
     - sign-off sdc and timing, ``make signoff`` record checks, run record 17
     - closed (run 17)
   * - H5
     - A hold margin equal to one trial's loss from the tree stage to sign-off
       leaves no hold at sign-off.
     - medium
     - The margin stays 0.13 ns. A trial at 0.08 ns gave +0.069 ns and saved
       0.013 mW, since the routing stage repairs hold on the global routes
       anyway. Hold is +0.083 ns in both modes.
     - sign-off slack, run record 17 (layouts B and C)
     - closed (run 17)
   * - H6
     - The pins come from the 1.0 floorplan while the frozen check is against
       a rebuilt 1.2 layout, and the straps and antenna figures are not
       compared.
     - medium
     - The 1.0 and 1.2 pins are the same (1.2 passed frozen against 1.1), and
       the rebuilt 1.2 DEF equals run 16's. The 1.3 LEF is compared with 1.2's
       pin by pin, the TopMetal1 supply pins included: outline, obstructions
       and shapes agree, and the 197 pins whose antenna figures differ are
       listed.
     - sign-off frozen, ``make lef-compare``, integration notes
     - closed (run 17)
   * - H7
     - Power rises by 15% through the same straps, no drop figure is given, and
       a goal scaled by the clock passes by construction.
     - medium
     - The static drop of 1.3 is 3.55 mV on VDD (0.30%) and 1.92 mV on VSS, at
       55.9 mA. The goal is that of the specification for the grade, and 1.3
       draws 0.559 nJ a cycle against 0.565 nJ for 1.2. The integration notes
       give the current and the drop.
     - sign-off power, ir and goals
     - closed (run 17)
   * - H8
     - The loop and SRAM reports name no corner, and nothing shows that 1.0 to
       1.2 rebuild as released.
     - low
     - The loop is reported at both corners, the SRAM reads for setup at the
       slow corner and for hold at the fast one. The 1.0 netlist and floorplan
       and the 1.2 netlist and routed DEF were compared with run 16's byte for
       byte, and ``make signoff`` holds every level to its recorded figures.
     - ``make loop-slack``, ``make path-classes``, ``make signoff``
     - closed (run 17)
   * - J1
     - The outline is sized from the cell area of the synthesis report (about
       485,800 um2, before the clock gates are joined), which the floorplan
       stage does not measure. At 65% and 1.5:1 that asks for 4,836 sites by
       410 rows, where the placed netlist (479,602 um2) asks for 4,830 by 409,
       so the starting utilization would read 64.6% and fail the target.
     - medium
     - The outline is taken from the floorplan stage's own measure of the
       first 1.4 netlist after scan replacement and the joining of the gates,
       which the stage logs beside the fixed core: 4,830 sites by 409 rows,
       2,318.40 x 1,546.02 um, 64.97%, aspect 1.4996.
     - floorplan log, ``make compact-check-floorplan``
     - closed (run 19)
   * - J2
     - If the outline were derived again for a later netlist, one whose cells
       and macros measure 1.5% more (514,530 um2 of cells) would ask for
       4,866 sites by 412 rows and 3,693,943 um2 of die, outside the
       specification's window of 3,620,000 to 3,675,000 um2.
     - medium
     - The core is fixed at the first netlist, as 1.0 fixed its outline, and a
       later netlist keeps it whatever its cell area. The floorplan check holds
       the placed design to the fixed core as well as to 65%, and sign-off's
       goal holds the die to the window (3,640,329 um2).
     - ``make compact-check-floorplan``, sign-off goals
     - closed (run 19)
   * - J3
     - A grid that passes 3% a rail (32.4 mV) can still break the block's
       5 mV share of the chip's drop. With the straps of 1.0 at a fixed 200 um
       pitch, the rows of a new west column or of a strip beside a macro end up
       to 150 um from a strap, or with no strap of one net.
     - high
     - The straps are placed from the floorplan: every strip of rows has a VDD
       and a VSS strap within 4 and 10 um of each end, each net's straps stand
       at most 200 um apart, and every planned strap is looked for in the built
       grid. The compact configuration has a goal of 5 mV on each rail. The
       worst drop is 1.32 mV on VDD and 1.12 mV on VSS, each 63 to 78 um
       from its nearest strap.
     - sign-off ir and goals, ``make compact-ir-worst``, ``make compact-flow-faults``
     - closed (run 19)
   * - J4
     - The base block's requirements set the outline at 56% starting
       utilization and freeze it at RTL freeze. A 1.4 outline at 65% that is
       not backed by a specification of its own breaks that line, and the
       limits of the base block would fail it.
     - high
     - Release 1.4 is judged by the specification of the derivative, whose
       limits are those of the base block with a die area goal of 3,620,000
       to 3,675,000 um2 for 65% at 1.5:1. The base block's 56% outline stays
       that of releases 1.0 to 1.3. The release history and the integration
       notes name 1.4 as a new block.
     - sign-off lock and goals of the compact configuration
     - closed (run 19)
   * - J5
     - The merge unit has no place in the plan. The SRAMs' clock-to-output of
       7.41 to 7.55 ns at the slow corner leaves about 1.6 ns from a DOUT pin to
       its first flip-flop. A merge placed near the gap that carries the merged
       word is up to 1.4 mm from lane 0's read pins.
     - medium
     - The read registers stay at the DOUT pins as in every release, and the
       adders follow them in the lane channel. The read paths are reported
       apart with their clock arrivals, and sign-off's worst setup is +1.557 ns.
     - ``make path-classes``, sign-off slack
     - closed (run 19)
   * - J6
     - The statistics unit, about 120,000 um2, goes into 480 x 407 um east of
       the single-port macro, 62% local density before any repair, and spills
       into the macro's channel while the south-west band holds only the
       register bank.
     - medium
     - Seen at global route: with a 76.6 um channel the spill overflowed 7
       edges at the channel's west end, and moving the macro 120 um west made
       it 11. A channel of 98 um (lane channel 340 um) routes with no overflow
       before and after the trees, with 29% density in the channel and the
       statistics east of the macro.
     - placement probe of the trial floorplans, run record 19
     - closed (run 19)
   * - J7
     - Sign-off takes every TopMetal1 strap as an ideal source, so the drop
       along a strap (about 14.8 ohm from end to end, 3 mA each) is counted
       neither in the block's figure nor in the chip's share unless the chip
       feeds each strap along its length.
     - medium
     - The integration notes state what the figure assumes: the chip crosses
       every strap with TopMetal2 at most 200 um apart with a via at each
       crossing, as for releases 1.0 to 1.3, where the drop along a strap stays
       near 0.1 mV. A drop from the chip's real bumps is left to the chip and
       listed as open.
     - integration notes, section Release 1.4
     - open: the block's own figure stands on ideal straps
   * - J8
     - The floorplan check holds the placed design to 65% +- 0.25 on a core
       fixed at 64.97%, and ties and buffers added by placement would push
       the placed utilization over the tolerance.
     - medium
     - The check takes the starting utilization from the floorplan DEF, as the
       floorplan stage measures it (64.97%), and holds the placed design to
       the fixed core and die. The placed figure (65.81%) is reported apart.
     - ``make compact-check-floorplan``
     - closed (run 19)
   * - J9
     - The 59.0 mW goal leaves 0.82 mW over 1.2's 58.18 mW, which was measured
       on another floorplan, and a longer lane feed of 1.5 mm could take it.
     - medium
     - Measured before the goal was judged: 58.25 mW on the first layout and
       58.01 mW on the release layout, with the trees 0.20 mW lower than in 1.2
       and the wires 0.5% shorter.
     - sign-off power and goals, ``make power-breakdown``
     - closed (run 19)
   * - J10
     - The macro stack does not close: 2 x 385.37 + 363.3 + 76.6 + 336.46 um is
       1.08 um more than the core's 1,546.02 um.
     - low
     - The floorplan stage places the lane macros flush north and the
       single-port macro flush south, where less than 14 um of rows would be
       left, so the channels take what the rows give. The release has a lane
       channel of 340.58 um and a merged channel of 98.24 um.
     - floorplan log, placement's macro checks, ``make compact-check-floorplan``
     - closed (run 19)
   * - J11
     - Pins at the ends of the table and control spans lie over strap pairs,
       whose via stacks block Metal2 and Metal4 at every rail, so they cannot
       enter the core straight.
     - low
     - The table and control spans start clear of the pairs at strip ends, and
       the floorplan stage moves any other north or south pin to the nearest
       track 1 um clear of a strap, keeping the order (5 register pins moved).
       Detailed routing ends with no violation.
     - floorplan log, sign-off routing and drc
     - closed (run 19)
   * - K1
     - A spare flip-flop whose clock is tied has pins that are endpoints
       without a clock, which the flow's timing check and sign-off's
       constrained check fail, and it leaves the full scan: its 96 flip-flops
       would be untested state in the base.
     - high
     - Each spare flip-flop takes its clock from the tree (no gate between),
       ``scan_en``, and a place in the nearest chain. The spare check traces
       the clock to its port and every chain from ``scan_in`` to
       ``scan_out`` (eight chains of 644 and 643).
     - ``make spares-check``, sign-off constrained and clocks,
       ``make spares-scan-shift``
     - closed (run 21)
   * - K2
     - A register-bank fix on a ``core_clk`` spare would be timed against the
       AXI4-Lite budgets on ``reg_clk`` and miss them by about 0.3 to 0.4 ns,
       and a register reset alone would not clear it.
     - high
     - The islands nearest the register bank's flip-flops put their spare
       flip-flops on ``reg_clk``, which the spare check holds.
     - ``make spares-check`` (reg_clk flip-flops within 221.6 um)
     - closed (run 21)
   * - K3
     - Islands placed by each region's share of the cells alone leave the lane
       band's edges and the single-port SRAM's channel more than 150 um from
       any spare: one row in the 340 um band lies 170 um from both edges.
     - medium
     - Islands are placed for coverage first (farthest point, then each moved
       to serve its own cells best), and only then by region. The band has
       21 islands in two staggered rows and the channel four.
     - spare stage log, ``make spares-check``
     - closed (run 21)
   * - K4
     - A kept bad layout for the spare check would commit a routed DEF of
       about 60 MB to the repository.
     - low
     - The bad layout is made by a test script (``tests/cases/spare_tie_cut.awk``)
       from a copy of the build's own routed DEF, with one tie cut, and the
       check must fail on it first.
     - ``make spares-check``
     - closed (run 21)
   * - K5
     - With one island on ``reg_clk``, the block has two ``reg_clk`` spare
       flip-flops, too few for a register-bank change of three flip-flops,
       and registers across the 570 um of the register bank lie far from
       them.
     - high
     - The two islands nearest the register bank's flip-flops are on
       ``reg_clk`` (four flip-flops).
     - ``make spares-check``
     - closed (run 21)
   * - K6
     - 96 spare flip-flops on the trees add about 0.19 mW of clock power to a
       block 0.99 mW under its 59.0 mW goal, and a tree attempt with sharper
       leaves already read 59.4 mW.
     - high
     - Power is taken with the spares in the layout and held to the goal;
       the trial without spares is recorded beside it. A spare clock gate per
       island was not added, since it would leave the spares untimed outside
       shift.
     - sign-off power and goals
     - closed (run 21)
   * - K7
     - The frame number change needs a hold multiplexer for each of its
       three flip-flops, since a spare flip-flop is clocked on every cycle,
       and two islands of one multiplexer each run out.
     - medium
     - Each island has two ``sg13g2_mux2_1`` and an ``sg13g2_nand3_1`` in the
       room left in its second row.
     - spare plan in the specification
     - closed (run 21); the change itself was not mapped as a dry run
   * - K8
     - The design's flip-flops reset through D. A spare on the reset net
       clears a cycle before its synchronous counterpart would, so a fix
       built from it differs from the patched RTL at reset, and ties at
       their fanout limit leave no room to tie the pin high again.
     - medium
     - Each spare flip-flop's reset pin is on a tie high of its island, and
       no tie carries more than seven loads. With the reset net, the shift
       models of ``core_rst_n`` and ``reg_rst_n`` also read up to 0.51 ns
       more pessimistic than the routed block (run 21).
     - ``make spares-check``, ``make views`` (liberty budgets)
     - closed (run 21)
   * - K9
     - The core tree's trial misses its targets (1.85 ns against 1.8, skew
       0.25 against 0.183, port skew 0.125 against 0.105), and a tree worse
       than 1.4's could be released after three attempts.
     - medium
     - Three attempts on different causes are recorded with their figures;
       the release takes the tree that the fixed cells give, with the figures
       in the README.
     - sign-off clocks
     - open (run 21)
   * - K10
     - A long fix wire can break the antenna rule, and a repair diode is a new
       cell, which a metal-only change may not add.
     - medium
     - Each island has an ``sg13g2_antennanp`` with its pin open.
     - spare plan, ``make spares-check``
     - closed (run 21); no long-wire dry run
   * - K11
     - 48 islands of about 267 um2 are 2.4% of the cell area, above the 1 to
       2% guide, and the additions raise it.
     - low
     - Kept: 314 um2 an island, 2.7% of the routed cell area, for the
       distances of the specification. Over the logic cells alone, 36
       islands left 194 um at placement where 48 left 163 um.
     - spare plan in the specification
     - closed (run 21), above the guide
   * - K12
     - The spare check reports distances but no limit, so it cannot fail on
       them, and the distance to a second island is not measured.
     - low
     - Every distance has a limit of the specification, and a missing limit
       stops the check. The second-nearest island is not measured.
     - ``make spares-check``
     - closed (run 21)
   * - K13
     - Islands placed after the stage that CI runs would leave CI's placed
       check and early sign-off without spares.
     - low
     - The spare stage runs inside the placement stage, after global
       placement, and CI runs the spare check on the placed layout.
     - ``make spares-ci-flow``
     - closed (run 21)
   * - L1
     - A status that sets bit 0, or gathers a profile's flags, on a beat that
       is valid but not taken agrees with the correct one at every read but
       one made while the beat waits, since a waiting beat keeps its data until
       it is taken. A bench that never reads ``STATUS`` during a stall passes
       both.
     - high
     - The status case holds ``m_prof_tready`` low for six cycles or more on
       the first saturated beat after each reset and on saturated last beats,
       and reads ``STATUS`` inside the stall, at the edge that takes the beat
       and after it.
     - fault ``status_ignores_ready``, caught by ``test=frame_number+status``
     - closed (run 23)
   * - L2
     - A rewired D pin that leaves out a term of the patched RTL differs in
       one state only: a spare flip-flop without its own hold clears the status
       on every cycle without a taken beat, one without the reset in D keeps
       the status over a core reset, and a reset term added to
       ``s_axil_rdata`` changes a read that the RTL leaves alone.
     - high
     - Each status flip-flop's D carries its hold and the synchronized core
       reset. The terms at ``s_axil_rdata[1:0]`` take none, as the RTL loads
       that register on ``read_held`` alone.
     - sign-off rtl and equiv (next state of every register); the routed
       netlist's proof, which first fails on a copy with the read data mux's
       inputs swapped (``make metal-equiv-final``)
     - closed (run 23)
   * - L3
     - ``equiv`` against the 1.5 netlist compares the new function with the
       old one: it fails at ``s_axil_rdata[1:0]``, and passes only if the
       changed registers are excepted, which proves nothing of the change.
     - high
     - ``files.synth`` of the 1.6 configuration is the patched sources
       synthesized with the settings of the 1.2 netlist (``make metal-synth``).
     - sign-off equiv
     - closed (run 23)
   * - L4
     - The reading that the used spares must be renamed to the RTL's register
       names for the proofs to match them, which would change the chain
       description and the spare list.
     - none
     - No fault: sign-off matches renamed registers, so the spares keep their
       names, scan data, scan enable and chain places.
     - sign-off equiv and rtl with the spare names; the chains traced in the
       1.6 database equal 1.5's (``build/views/scan_compare.txt``)
     - no fault (run 23)
   * - L5
     - The register that gathers the flags of a profile's earlier beats can
       ignore ``m_prof_tready`` while bits 0 and 1 stay correct. Tried by hand,
       that copy passed every run. It shows only when the last beat of a
       profile with an earlier saturated beat is clean and waits: the gathered
       flags clear during the stall and bit 1 comes out 0.
     - medium
     - The status case holds a clean last beat after a saturated earlier beat
       of its profile for six cycles or more.
     - fault ``status_profile_ignores_ready``, caught by
       ``test=frame_number+status``
     - closed (run 23)
   * - L6
     - The gathering register's reset is never seen by a read made straight
       after a core reset, since bit 1 reads 0 whatever it holds. A core reset
       after a saturated beat that is not the last, then a clean profile, sets
       bit 1 in a design without that reset.
     - medium
     - The status case cuts a profile after a saturated beat with a core reset
       and reads bit 1 after the next clean profile.
     - fault ``status_cut_profile_kept``, caught by ``test=frame_number+status``
     - closed (run 23)
   * - L7
     - The plan's equations use the OR of the gathered flags and the current
       flag twice, and the two statistics islands hold four ``nor2_1``, so
       written gate for gate the mapping does not fit.
     - low
     - The change file makes that term once and both flip-flops take it. The
       specification's table gives the spares used in each island, and the
       spare list counts those left.
     - ``make metal-spares`` (33 used, 975 free)
     - closed (run 23)
   * - L8
     - Hold into a spare flip-flop whose leaf of the tree arrives later than
       the profile output register's, with little spare left on the core side
       for a fix in metal.
     - medium
     - Measured before any fix: the worst hold from the profile registers and
       ``m_prof_tready`` to the status flip-flops is +0.312 ns at the fast
       corner, so none was needed. Islands 07 and 10 of the same region keep
       their inverters and buffers.
     - ``make status-paths``; sign-off slack
     - closed (run 23)
   * - L9
     - A spare flip-flop behind a clock gate misses beats taken while the gate
       is off, and a core reset that comes then.
     - medium
     - The spare flip-flops sit on ungated leaves of the ``core_clk`` tree.
     - the spare check of release 1.5, which traces each spare clock to its
       port through no gate; sign-off rtl (clock source and edge of every
       register)
     - closed (run 23)
   * - L10
     - An equivalence that drops the renamed flip-flops as unmatched, or that
       stops short of ``s_axil_rdata``, passes without checking the change.
     - high
     - The routed netlist's proof must first fail on a copy whose
       ``s_axil_rdata[1]`` mux has its inputs swapped. The sources of 1.6 are
       those of 1.1 with the status patches: releases 1.2 to 1.5 changed no RTL.
     - ``make metal-equiv-final`` (not equivalent, then equivalent); sign-off
       rtl and equiv
     - closed (run 23)
   * - L11
     - A false path or multicycle from ``core_clk`` to ``reg_clk`` would leave
       the status read untimed and break the promise that both bits come from
       one edge.
     - medium
     - No exception names these paths. They are timed at one ``core_clk``
       period, as the counters are.
     - ``make status-paths`` (status to ``s_axil_rdata``, +7.299 ns at the
       slow corner); sign-off exceptions
     - closed (run 23)
   * - L12
     - The bits must come from one edge. A design in which bit 1 lags bit 0 by
       one ``core_clk`` cycle reads 01 between 00 and 11, and only a read that
       loads one core cycle after the transfer shows it.
     - medium
     - The interface gives the edge rule. The status case takes a saturated
       last beat, the first flagged beat after a reset, at a ``core_clk`` edge
       between two ``reg_clk`` edges and reads at the next one.
     - fault ``status_bits_apart``, caught by ``test=frame_number+status``
     - closed (run 23)
   * - L13
     - The change loads ``m_prof_tready``, the profile output flip-flops and a
       reset buffer, which could slow the existing paths to the ports.
     - low
     - The reset buffer drives one spare inverter in place of three loads.
       Port budgets, models and abstract were taken again.
     - sign-off timing and electrical; models within 14 ps of the routed
       block; LEF equal to 1.5's (``make lef-compare``)
     - closed (run 23)
   * - L14
     - The two wires of about 2 mm cross the die and could detour through the
       lane band or couple into the accumulate loop, and the router could
       redraw nets that the change did not touch.
     - low
     - The wires run along the south of the die and over the single-port
       SRAM on Metal5, clear of the lanes. Only the nets of the change lost
       their wires.
     - loop slack 2.642 and 6.658 ns as in 1.5; sign-off frozen; the picture of
       the change
     - closed (run 23)
   * - L15
     - A decode that ignores an address bit reads ``STATUS`` or ``ID`` at an
       alias of word 6 or 0, and a bench that reads only words 0 and 6 passes.
     - medium
     - The registers run reads every word from 0x00 to 0xFC against the model.
     - ``test=registers``; aliases of word 0 at 0x80 and of word 6 at 0x98,
       tried by hand, fail it
     - closed (run 23)
   * - L16
     - A list of the layers that differ, if only recorded, would not stop a
       change of a base layer.
     - medium
     - The mask comparison holds every layer but the drawing, pin, fill and
       text layers of Metal1 to Metal5 and Via1 to Via4, and fails first on a
       copy of the 1.5 GDS with one Activ square added.
     - ``make metal-masks`` (13 of 43 layers differ); sign-off frozen
     - closed (run 23)
   * - L17
     - A chip team taking the revision needs the masks, new scan patterns
       (three chain flip-flops now capture logic), the names of the used spares
       against the RTL's registers, the new ``ID`` and the chip checks to run
       again.
     - low
     - The integration notes, section Release 1.6, give all of these.
     - the integration notes
     - closed (run 23)
   * - L18
     - "A profile cut by a core reset leaves it cleared" may be read as bit 1
       cleared, or as the cut profile not scored and bit 1 kept.
     - none
     - The specification takes the first reading, as ``STATUS`` clears on a
       core reset only. The interface says so.
     - fault ``status_cut_profile_kept``; the core reset read of the status
       case
     - no fault (run 23)
   * - L19
     - The plan's gate equations, checked in reset, in a stall, at the edge
       that ends it and in the first cycle after each reset, against the RTL
       and the text.
     - none
     - No fault found.
     - sign-off rtl and equiv
     - no fault (run 23)
   * - M1
     - At 512 bins a 0.5-Mpixel frame with a centred beam puts 2,236 pixels
       into its fullest bin (radial 44). At two contributions a pixel that is
       4,472 contributions, so the 12-bit count saturates on ordinary frames.
     - high
     - The derivative takes the 0.25-Mpixel frame. The specification, section
       Fullest bin, derives its peak (1,118 pixels, N of 2,236 at two
       contributions a pixel, W of 1,118.0) and states that a 0.5-Mpixel frame
       needs the 1,024-bin block.
     - fullest_bin in ``test=saturation+mismatch+fullest_bin``, with the
       derived peak and the rougher 2,550 below the flag, and 4,472 and 4,096
       contributions with it
     - closed: the run passes
   * - M2
     - The plan first called a table of the 1,024-bin block refused, while its
       records below bin 512 are taken and those from 512 up are only dropped
       and counted. A design that refused the table would need a frame-wide
       check that no rule asks for, and software could not tell the outcome of
       a record.
     - medium
     - The specification, section Tables of the 1,024-bin block, gives the
       outcome of every kind of record. Software tells the case from ``ID``
       and ``INVALID_COUNT``.
     - base_table in ``test=short+base_table`` (three frames of 1,024-bin
       records, ``INVALID_COUNT`` against the model and a count that the case
       generator makes on its own); faults ``bins512_bin_folded``,
       ``bins512_outer_neighbor_127`` and ``bins512_diagonal_accepted``
     - closed: the run passes and catches the three faults
   * - M3
     - Derivative cases under the names of the 1.6 cases in the cases folder
       would replace them, and a bench of 1.0 to 1.6 would run them.
     - medium
     - The derivative's cases lie in their own folder, written by the
       derivative's case generator. Its bench reads only that folder and fails
       on a missing or incomplete case. The bench of 1.0 to 1.6 reads a case
       by its name in the cases folder and never looks into a subfolder.
     - every run of both configurations; the cases of 1.0 to 1.6 are unchanged
     - closed
   * - M4
     - A design that forms neighbors by adding 1, 8 and 9 to the bin sends the
       diagonal of bin 503 to 512, where it is dropped or lands on bin 0, and
       sends every sector-7 diagonal one radial bin too far out. Cases on bins
       496 to 502 pass.
     - medium
     - None needed. The RTL adds to the radial and the sector fields apart,
       so the diagonal of bin 503 is bin 504.
     - bin_edges in ``test=edges+bin_edges``, with every sector of radial bins
       62 and 63 under every flag combination (128 records a frame, three
       frames) against the model, whose self-test types the neighbors of bin
       503 (511, 496 and 504); fault ``bins512_diagonal_bin_added``
     - closed: the run passes and catches the fault
   * - M5
     - Masked records of a 512-bin table often carry a placeholder base bin
       such as 0x3FF. If the invalid check came before the mask, a good table
       would read thousands in ``INVALID_COUNT``. A record that breaks two
       rules could be counted twice.
     - medium
     - None needed. The specification, section Bins and invalid records,
       applies the rules in order with the mask first, so a masked pixel is
       never counted, and an invalid pixel adds exactly one.
     - ``test=registers`` (masked records at bins 506 and 512), bin_edges
       (masked records from 512 to 1023), base_table (a tenth masked, and
       records that break two or three rules) and invalid_limit, each
       against the model's count
     - closed: the runs pass
   * - M6
     - With a 1,024-bin table about half of a frame's pixels are invalid. A
       16-bit counter that wraps reads 0 after 65,536 of them, and one that
       adds one for a beat with two invalid pixels reads half.
     - medium
     - None to the design. ``INVALID_COUNT`` keeps the 16 bits of release
       1.0, adds up to two a cycle and holds at 0xFFFF. The specification,
       section Tables of the 1,024-bin block, says that such a table takes it
       to 0xFFFF within the first frame, and software tells the table from
       ``ID``. A sticky flag was not added.
     - invalid_limit in ``test=wrap+invalid_limit``, 65,600 invalid pixels in
       both halves of every beat, with ``INVALID_COUNT`` read against 0xFFFF
       typed into the testbench; fault ``bins512_invalid_count_wraps``
     - closed: the run passes and catches the fault
   * - M7
     - A memory model of 1,024 words, or a wrapper that keeps a tenth address
       bit, would hide a write at 512 or above in simulation, which the
       512-word macro aliases onto bin b - 512.
     - medium
     - No fault. The wrappers have a 9-bit address and instantiate the
       512-word macros. The lanes take ``bin[8:0]`` from the scaler on, and an
       invalid record never leaves the dispatcher.
     - sign-off gatesim, which repeats every run, base_table included, on the
       synthesized and the routed netlist with the macros' own models; the
       512-word masters named in the derivative's configuration
     - no fault; gatesim runs in the full sign-off of 1.7, not in the
       function checks
   * - M8
     - If the lane compared 10 bits of the bin while the memory took 9, bins
       512 and 0 would differ in the compare but share word 0, so one of two
       updates a cycle apart would be lost.
     - medium
     - No fault. The scaler passes ``bin[8:0]`` to the lane, and the splitter,
       the in-flight compare and both memory ports use the same 9 bits. No
       record from 512 up reaches a lane, so no bit-9 logic is left behind.
     - fault ``bins512_bin_folded``, caught by ``test=edges+bin_edges``;
       coverage and mutants of the derivative's sources
     - no fault
   * - M9
     - The count counts the contributions that land in a bin, and a legal
       table that splits each pixel four ways can bring more than 4,095 into
       one bin at 0.25 Mpixel. A design that flags at 4,096 or holds at 4,094
       passes a test driven far past the limit.
     - low
     - No fault. The specification, section Fullest bin, counts N as the
       pixels that reach a bin and says that N reaches the limit only at about
       3.7 contributions a pixel, which is then flagged. The flag is set at N
       = 4,095, as rule 6 of the section Statistics states.
     - ``test=bursts`` (exactly 4,095 contributions with the flag, 4,094
       without); fullest_bin (4,096 and 4,472)
     - no fault
   * - M10
     - A merge that saturates the lanes but wraps the sum of three counts
       turns 1,400 contributions in each lane into 104 with the flag clear.
     - medium
     - None needed. The merge saturates each field.
     - fullest_bin in ``test=saturation+mismatch+fullest_bin``, whose 4,096
       one-bin pixels on bin 244 are spread over the three lanes; fault
       ``bins512_merge_count_wraps``. The signal sum past 2^32 across the
       lanes is run by the wrap case against the model, with no fault of its
       own.
     - closed: the run passes and catches the fault
   * - M11
     - The holdoff of 528 came by subtraction. A merge that waits for the
       statistics unit exceeds it only on short frames with a stalled
       profile, which 0.25-Mpixel frames never show, and an inherited limit of
       1,040 would pass a 1,024-word sweep.
     - medium
     - The specification, section Merge and frame turnaround of the
       derivative, derives 520 cycles from the pipeline's edges and gives the
       condition (frames of 32,768 cycles, profile stalled 2,048). The limit
       of 528 stands in the derivative's own limits.
     - workload at the condition (505 cycles), backpressure over every frame
       boundary, core_reset (clear sweep of 512 to 528 cycles); fault
       ``bins512_merge_1024``, caught by ``test=workload``
     - closed; the testbench measures the holdoff on the pixel port, and the
       table port, held by the same merge, is not measured apart
   * - M12
     - A merge that sums 512 words but clears only 256 passes any case of one
       frame, and bins 256 to 511 then carry the previous frame's sums.
     - medium
     - None needed.
     - fault ``bins512_clear_256``, caught by ``test=edges+bin_edges`` (three
       frames with data in bins 256 to 511); fault ``bins512_merge_256``,
       caught by ``test=core_reset``
     - closed: both faults are caught
   * - M13
     - A design that takes pixels during the clear sweep after a core reset
       loses a first pixel to bin 511, while one to bin 0 survives.
     - medium
     - None needed. The specification, section Merge and frame turnaround
       of the derivative, gives a clear sweep of 512 cycles after a core
       reset, with both input ``tready`` low until it ends.
     - ``test=core_reset``, reset in mid-frame with partial sums in every
       lane, ``tready`` checked low during the sweep, the inputs ready 516
       cycles after the reset, and the first beat after it on bin 511 and its
       sector neighbor 504
     - closed; a reset during the merge's sweep is not run, as the clear
       sweep after a reset starts from word 0 whatever the merge was doing
   * - M14
     - A burst case from 1.6 on bins 600 to 700 is all invalid on the
       derivative. The lanes stay idle, the sums match the model at zero, and
       the run passes with no stall.
     - medium
     - The burst cases lie in bins 0 to 511, and the case generator refuses
       an invalid or out-of-range record there. They add repeat hits through
       the sector wrap, with bin 504 as the neighbor of bin 511 and as the
       base of the next one to three pixels.
     - ``test=bursts``, against the model, with no stall cycle; a count per
       lane is not taken, as the testbench does not look inside the design
     - closed: the run passes
   * - M15
     - A derivative bench that falls back to the 1.6 cases would run the
       bin-edge case of bins 1,023 and 1,024, all invalid, and never test bins
       511 and 512. Mutants and coverage on the 1.6 sources would mutate no
       line of the derivative.
     - medium
     - The derivative's bench reads only its own folder and fails on a
       missing case. Its configuration points the design at the patched copy
       of the sources, where mutants and coverage run.
     - every run of the derivative; sign-off coverage and mutants of 1.7
     - closed
   * - M16
     - The revision byte 0x01 is below 1.6's 0x02, and a driver that reads
       ``STATUS`` only from revision 0x02 skips it. A wrong ``ID`` shared by
       the model and the RTL passes a check against the model.
     - low
     - The specification, section Statistics, profile and registers of the
       derivative, puts the bin count in bits ``[31:8]`` and the revision of
       that block in ``[7:0]``, so a revision is compared only within one
       value of ``[31:8]``, and ``STATUS`` is that of 1.6. The testbench
       compares ``ID`` with 0x415A_3501 typed from the specification, and the
       case files' ``ID`` as well.
     - fault ``bins512_id_revision`` (0x415A_3502) and ``bins512_id_1024``,
       caught by ``test=registers``; ``ID`` is also read after each reset in
       ``test=core_reset`` and ``test=reg_reset``
     - closed: the run passes and catches both faults
   * - M17
     - The plan gives no outline, utilization basis, pin sides or IR share,
       and does not say that the kit has slow and fast Liberty for the
       512-word macros.
     - low
     - No fault after the fix. The specification, section Outline, derives
       the outline at 65% and records 1,879.20 x 1,254.96 um of core (64.86%).
       Pins keep the edges of 1.6, the IR share is the derivative's goal of
       5.0 mV, and the section SRAM timing budgets takes both corners from
       the 512-word macros' own Liberty.
     - the derivative's limits and floorplan check in CI; the layout sign-off
       of 1.7 (slack, ir, macros)
     - closed: run 25 passes slack, ir (1.70 mV) and macros on the 512-word
       macros' Liberty at both corners
   * - N1
     - The accesses that the function needs cost 6 x (36.01 + 42.32) pJ a
       cycle at three contributions, 48.4 mW at 103 MHz, and 41.6 mW over the
       workload with the enables high 84% of the run. Counted at their duty,
       1.8 starts near 69.6 mW, and 59.0 mW leaves 17.4 mW for flip-flops,
       trees and logic that draw 27.4 mW, a cut of 37%. On random bins
       forwarding covers under 1% of reads and the lanes are busy on 99.5% of
       streaming cycles, so attempts on memory reads or empty lane cycles gain
       tenths of a milliwatt.
     - high
     - The plan states the floor and the 10 mW to be found outside the
       memories, says that the goal is not expected to be met, and asks for
       attempts chosen from the breakdown by unit.
     - the breakdown of 1.7 and 1.8 by unit and group and the three attempts
       in run 28; the power goal of the 1.8 configuration
     - open: 65.19 mW after three attempts, in ``signoff/pending``
   * - N2
     - The workload figure is a run average that its idle tail sets. While a
       frame streams the lane memories of 1.6 alone draw 65.9 mW, so the
       block draws 90 mW or more for the whole frame, and a chip sign-off
       takes a hardened block's power from the block's own run unless
       ``power.macro_mw`` says otherwise. Notes that give the run average
       leave the chip's supply and drop budgets about 20 mW low.
     - high
     - The supply figure of each current product is the sign-off's power over
       the streaming frame, with the drop at that power, given in the
       integration notes as the chip top's ``power.macro_mw`` line, with the
       run average beside it.
     - ``make supply-1.6`` and ``supply-1.8`` (power and ir over frame 1);
       the bench's window figures and ``make supply-windows``
     - closed: 97.05 mW and 1.55 mV for 1.6, 73.81 mW and 1.71 mV for 1.8
       (run 27, run 28)
   * - N3
     - Listing the misses of 1.2 to 1.7 under project keys with ``tool:``
       reasons would blame the count, which is right, for an excess that is
       the block's, and the drop would have to be restated by hand.
     - medium
     - Each level's configuration sets ``power.macro_mw`` for each memory
       macro from ``make sram-power`` on its own run, so that the sign-off
       judges each power goal and drop on the real count, and each miss stands
       under the sign-off's own key with its real cause.
     - power, ir and goals of every level in ``make signoff``; the renewed
       records
     - closed: run 27; the misses of 1.2 to 1.8 stand in ``signoff/pending``
   * - N4
     - An attempt judged at placement leaves out the clock tree (4.99 mW),
       the repair and hold cells and the spares, so an attempt on gating or on
       the tree shows nothing there.
     - medium
     - Each attempt is judged on its routed layout with the workload's
       activity, and 1.8 states tree settings of its own.
     - the table of the three attempts in run 28
     - closed: the third attempt lost 0.25 mW in its tree, which placement
       would not have shown
   * - N5
     - Letting a released level's flow leave CI would drop its early check, so
       a change to a shared wrapper or mode constraint that breaks a released
       level would pass CI.
     - medium
     - CI keeps ``signoff run --early`` on every level, on the synthesized
       netlist where the level has no placement of its own (1.1 and 1.6).
     - CI's steps, listed in the building notes
     - closed: CI
   * - N6
     - The plan never says over which window the 59.0 mW goal and 1.7's
       27.4 mW are taken. Over the streaming frame the memories alone leave
       10.6 mW, a cut of 61%. A window whose ends follow the design could be
       lowered by taking the last pixel later.
     - high
     - The goal is the whole workload run's power, as the limit states, and
       so are 1.7's and 1.8's figures and every attempt. The supply figure
       alone is taken over frame 1, from its first pixel beat taken to its
       last, and the record gives the run's energy beside both.
     - sign-off power (``workload_energy_nj``); the 1.8 bench's stream
       figures; run 28
     - closed: the window's ends are the taken beats, which a design that
       held the input back would move
   * - N7
     - No corner is given for the power goal or the drop, and dynamic power
       falls by a fifth from 1.20 V to 1.08 V.
     - medium
     - The specification states the typical corner (1.20 V, 25 C) for power
       and drop, the rails VDD and VSS, and that the memory figure holds the
       macros' access energy, with their leakage in the analysis's group.
     - sign-off power and ir at the configuration's default corner
     - closed: specification, section Power of release 1.8
   * - N8
     - Forwarding covers under 1% of reads only for random bins. On frames
       read in raster order most contributions repeat a bin within four
       cycles, so the 41.6 mW would be no floor.
     - medium
     - The workload's bins come from the table at random, as the case
       generator draws them. The share of forwarded reads was not measured.
     - none
     - open: forwarding share not measured on the workload
   * - N9
     - With ``REN`` and ``WEN`` held, the macro enables alone guard the lane
       memories. A write-stage flip-flop in a scan chain raises ``B_MEN`` on
       about half the shift cycles and writes scan data, which the shift
       simulation does not see.
     - medium
     - As in 1.0 to 1.7, where ``B_MEN`` and ``B_WEN`` shared the net, shift
       writes the lane memories. The merge's clear sweep after a core reset
       clears every word before the first frame, which the ``sweep_reset``
       case shows.
     - ``test=core_reset+sweep_reset+statistics_reset``; scan shift
     - open: writes during shift are not checked, and the chip's test must
       apply a core reset after scan
   * - N10
     - The 2% check compares two counts of the same enable waveform, so a lane
       that keeps ``B_MEN`` high on empty cycles passes it and every
       functional run.
     - medium
     - The bench was to count each macro's enable-high cycles against the
       model's reads and writes. It does not, since it may not reach inside
       the design.
     - none
     - open: the enable counts are not checked
   * - N11
     - Enables made by synthesis have no RTL activity, and an unannotated gate
       enable takes a default probability.
     - medium
     - No fault: the sign-off simulates the workload on the routed netlist and
       annotates at least 95% of pins, clock gate enables included.
     - sign-off power (annotated pins)
     - closed: no fault
   * - N12
     - A clock gate whose enable leaves out the reset keeps a synchronous reset
       from its registers while the unit is idle.
     - high
     - No fault in 1.8: the gated registers of its patches (forwarding copies
       and pixel words) have no reset, and every register with a reset loads
       as in 1.7. The third attempt, whose read-done flag does reset, is not
       released.
     - ``test=core_reset+sweep_reset+statistics_reset``, ``reg_reset``
     - closed: no fault
   * - N13
     - Counting each lane's contributions does not show that each lane saw
       repeats at one to four cycles. No run has a repeat across an empty
       cycle.
     - medium
     - The burst run gives lower bounds for each lane, from the port rates,
       of its contributions and of its repeats two to four cycles apart, and
       for the lanes together one cycle apart.
     - ``test=bursts+lane_bursts``; ``make lane-repeats`` for 1.6's sources
     - open: repeats one cycle apart and across empty cycles are not shown
       for each lane of 1.8
   * - N14
     - Nothing ties the 1.8 RTL to 1.7's but the bench, mutants and coverage.
       A load enable that drops a load on a branch that no case visits
       passes.
     - medium
     - Each power patch has a planted fault that drops a load it needs. No
       proof of 1.8's RTL against 1.7's was made.
     - the faults of the power patches; the 1.7 bench on the 1.8 RTL
     - open: no proof against 1.7
   * - N15
     - A load enable or gate in the loop takes the loop's margin while the
       block's slack stays positive.
     - medium
     - No register of the loop takes an enable: the forwarding copies feed
       the loop but load from it. The loop slack is reported beside 1.7's.
     - ``make loop-slack-1.8``
     - closed: 2.158 ns slow and 6.560 ns fast (1.7: 2.437 and 6.635)
   * - N16
     - The plan names only ``A_REN`` and ``B_WEN``, and the single-port macro
       can hold neither enable for both reads and writes.
     - low
     - The specification gives every enable pin of the seven macros. The
       single-port macro keeps switching ``REN`` and ``WEN``, and its
       correction stands in ``power.macro_mw`` (0.075 mW).
     - the 1.8 configuration; ``make bins512-power-sram-power``
     - closed: run 28
   * - N17
     - No fault. 59.0 less 41.6 mW leaves 17.4 mW, a cut of 36.5% of 27.4 mW.
       The held enables cost about 0.085 mW, 2.985 contributions a cycle lie
       above 2.97, and 528 cycles are 512 plus 16.
     - none
     - None.
     - run 28
     - closed: no fault

Equivalent mutants
------------------

In the configuration of release 1.8 the draw catches 29 of 30 and 19 of 20. The
survivor of the whole draw is that of 1.7, the single-port memory's read enable
held at 1. The control survivor holds ``sum_bin == multiply_bin`` at 1 in the
load enable of lane 2's first forwarding copy, so that the copy loads whenever
the sum stage is valid, as in 1.7. The copy is read only when the select of the
next cycle picks it, and that select is set by the same comparison with the sum
stage valid, so every word that is read is loaded in both designs. Only power
changes, and the sign-off's proof did not end within its time. Release 1.8's
planted fault on the other term of the enable (``sum_bin == read_address``
left out) fails the burst run.

In the configuration of release 1.7 the draw catches 29 of 30 and 20 of 20. The
survivor holds the single-port memory's read enable at 1 in its wrapper. With
the read enable high, a write also puts the written word on the read data, but
the merge loads its read register only in the cycle after a read of the
statistics unit, and the merge and the statistics unit never use the memory in
the same cycle, so no port can see it.

In the configuration of release 1.6 the draw catches 30 of 30 and 20 of 20. It
put one mutant in the status logic (the ``STATUS`` arm of the read multiplexer),
which the wrap run caught, and fifteen mutations of the status logic by hand
(each operand of the three next-state terms stuck, each reset lost, the
transfer condition with ``m_prof_tvalid`` stuck at 1, the bits swapped, and the decode
at word 7) were each caught by a run.

Three mutants of the draw with seed 1 change no port under any input
sequence that the interface allows. They survive in the ECO configuration too,
which leaves their modules unchanged, and the draw with seed 2 leaves none
there. A hand mutation of the new register was also run: its enable without
``m_prof_tvalid`` survives every run, and is listed last.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - ``word_over`` stuck at 0 in the sector means unit's direct write
     - Every contribution adds at most (2^20 - 1)/16 x w to the signal sum S
       and w to the weight sum W, so S < 65,536 x W whenever W > 0. Saturating
       the lanes or the merge only lowers S or caps W at 2^20 - 1, which keeps
       the bound. ``word_over`` can only be true with W = 0, where the sector
       is already empty and the mutant changes nothing.
   * - ``address_valid`` in the lane accumulator loses its reset
     - ``accumulate_hold`` is set by the first reset edge, so ``address_valid``
       is 0 from the second edge on. A reset lasts at least four cycles.
   * - ``valid_deviation`` in the clipping unit loses its reset
     - The state machine is in IDLE from the first reset edge, so nothing is
       issued from the second edge on, and the gated clock runs during reset.
   * - the frame number's enable without ``m_prof_tvalid`` (release 1.1)
     - ``out_last`` is only loaded together with ``m_prof_tvalid`` and set
       only when ``m_prof_tvalid`` is set, and both are cleared by the reset,
       so ``m_prof_tlast`` is never high while ``m_prof_tvalid`` is low.
