Runs
====

Each row is a run that decided something. Slack is in ns, with 5% OCV and the specification's
uncertainty: at the slow corner (setup) and the fast corner (hold) up to run 2, and the worst
over both modes and every corner from run 3 on, with extracted parasitics. Area is the standard-cell
area without the macros. A dash means that the stage was not reached or the figure not taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - e5d475c
     - synthesis
     - -1.13 (wire load by fan-out, before repair)
     - -42.6
     - \-
     - \-
     - \-
     - 438,021
     - `First synthesis <2026-12-22_01_first_synthesis.rst>`_
   * - 2
     - 63ea08b
     - detailed placement
     - +1.296 (ideal clocks)
     - 0
     - -0.199 (ideal clocks, no hold repair)
     - not routed
     - \-
     - 537,834
     - `Trial placement <2026-12-22_02_trial_placement.rst>`_
   * - 3
     - 42f192b
     - routed, GDS, whole sign-off
     - +1.038
     - 0
     - +0.111
     - 90 tracks
     - 0
     - 560,659
     - `First routed layout and whole sign-off <2026-12-22_03_first_signoff.rst>`_
   * - 4
     - eb0c66a
     - routed, GDS, whole sign-off passed
     - +1.580
     - 0
     - +0.091
     - 0
     - 0
     - 558,968
     - `RTL freeze and whole sign-off <2026-12-22_04_freeze_and_signoff.rst>`_
   * - 5
     - 342f6bf
     - views and sign-off timing on run 4's layout
     - +1.580
     - 0
     - +0.091
     - \-
     - \-
     - 558,968
     - `Hand-off parasitics, loop slack and timing models <2026-12-22_05_handoff_views.rst>`_
   * - 6
     - c63f51d
     - the kit's whole DRC deck on run 4's layout
     - \-
     - \-
     - \-
     - \-
     - 0, extra rules included
     - 558,968
     - `The kit's whole DRC deck <2026-12-22_06_full_drc_deck.rst>`_
   * - 7
     - 6ecb899
     - whole sign-off passed on run 4's layout, with the new tests and faults
     - +1.580
     - 0
     - +0.091
     - 0
     - 0
     - 558,968
     - `Closure sign-off <2026-12-22_07_closure_signoff.rst>`_
   * - 8
     - 03c944d
     - release candidate: clean checkout, ``make ci`` with the whole sign-off, and the release run
     - +1.580
     - 0
     - +0.091
     - 0
     - 0
     - 558,968
     - `First release run <2026-12-22_08_first_release_run.rst>`_
   * - 9
     - 470349c
     - filler shapes on run 8's layout, density rules and DRC and LVS
     - \-
     - \-
     - \-
     - \-
     - 0; density fails TM2.c only (the chip's layer)
     - 558,968
     - `Density fill <2026-12-22_09_density_fill.rst>`_
   * - 10
     - bd213df
     - release candidate: no unloaded buffers, fill, clean checkout, ``make ci`` and the release run
     - +1.542
     - 0
     - +0.091
     - 0
     - 0
     - 558,995
     - `Second release run <2026-12-22_10_second_release_run.rst>`_
   * - 11
     - caae4c8
     - release 1.0: filler spacing fixed, clean checkout, ``make ci`` and the release run
     - +1.542
     - 0
     - +0.091
     - 0
     - 0
     - 558,995
     - `Release 1.0 <2026-12-22_11_release_1_0.rst>`_
   * - 12
     - 2567de1
     - release 1.1: frame number ECO on the routed 1.0 layout, both levels signed off, release run
     - +1.542
     - 0
     - +0.091
     - 0
     - 0
     - 559,274
     - `Release 1.1 <2026-12-22_12_release_1_1_eco.rst>`_
   * - 13
     - 56cea9b
     - run 11's views read under a chip top with ``read_spef -path``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 558,995
     - `Block parasitics under a chip top <2026-12-22_13_chip_parasitics.rst>`_
   * - 14
     - 13bc289 to e1bffce
     - release 1.2 trial layouts A to Q to detailed route, each judged by sign-off's power,
       slack and clocks checks (N, the release: 58.18 mW)
     - +1.121
     - 0
     - +0.092
     - 0
     - \-
     - 538,801
     - `Release 1.2 <2026-12-23_14_release_1_2_power.rst>`_
   * - 15
     - 1f17157
     - release 1.2: the three levels signed off with the record written, release run, whole
       DRC deck and density rules on the 1.2 GDS
     - +1.121
     - 0
     - +0.092
     - 0
     - 0
     - 538,801
     - `Release 1.2 <2026-12-23_14_release_1_2_power.rst>`_
   * - 16
     - 5642f05
     - release 1.2: the three levels signed off and held to the record, CI
     - +1.121
     - 0
     - +0.092
     - 0
     - 0
     - 538,801
     - `Release 1.2 <2026-12-23_14_release_1_2_power.rst>`_
   * - 17
     - 9b2da59 to f7dc051
     - release 1.3: the 1.2 layout timed at 120 MHz, trial layouts A to J to GDS, each judged
       by sign-off's power, slack and clocks checks (B, the release: 67.06 mW), whole sign-off
       of B with the record written, whole DRC deck and density rules on the 1.3 GDS
     - +0.186
     - 0
     - +0.083
     - 0
     - 0
     - 531,585
     - `Release 1.3 <2026-12-23_17_release_1_3_grade.rst>`_
   * - 18
     - f7dc051
     - release 1.3: the four levels signed off from a clean clone and held to the record,
       release run, CI
     - +0.186
     - 0
     - +0.083
     - 0
     - 0
     - 531,585
     - `Release 1.3 <2026-12-23_17_release_1_3_grade.rst>`_
   * - 19
     - 9c73d92 to d088bea
     - release 1.4: outline from the first netlist, arrangements A, A0 and C and channel trials
       A1, E600, M98 and E600M98 judged at placement and global route, layout B to GDS, whole
       sign-off of A (with and without the dropped straps) and of B with the record written,
       density rules and the whole DRC deck on the 1.4 GDS, timing models of 1.0 to 1.4 in
       both modes
     - +1.557
     - 0
     - +0.070
     - 0
     - 0
     - 533,617
     - `Release 1.4 <2026-12-23_19_release_1_4_compact.rst>`_
   * - 20
     - d088bea
     - release 1.4: the five levels signed off from a clean clone and held to the record,
       release run, CI
     - +1.557
     - 0
     - +0.070
     - 0
     - 0
     - 533,617
     - `Release 1.4 <2026-12-23_19_release_1_4_compact.rst>`_
   * - 21
     - fe5316e to b2558e9
     - release 1.5: spare plan and islands judged at placement and global route, the core tree's
       trunk in three attempts, the reset pins of the spare flip-flops, the dry run of a
       metal-only change, sign-off of the release layout with the record written
     - +1.508
     - 0
     - +0.081
     - 1
     - 0
     - 551,518
     - `Release 1.5 <2026-12-23_21_release_1_5_spares.rst>`_
   * - 22
     - b2558e9
     - release 1.5: the six levels signed off from a clean clone and held to the record, release
       run, CI
     - +1.508
     - 0
     - +0.081
     - 1
     - 0
     - 551,518
     - `Release 1.5 <2026-12-23_21_release_1_5_spares.rst>`_
   * - 23
     - afea294 to 1aa3eea
     - release 1.6: ``STATUS`` and the ``ID`` revision mapped onto 33 spares of four islands, the
       metal-only route, the core reset taken through a spare inverter after the fanout check
       failed, the bench's two missed faults found by the plan's review, sign-off with the
       record written
     - +1.508
     - 0
     - +0.081
     - \-
     - 0
     - 551,518
     - `Release 1.6 <2026-12-23_23_release_1_6_metal.rst>`_
   * - 24
     - 1aa3eea
     - release 1.6: the seven levels signed off from a clean clone, four at a time, and held to
       the record, release run, CI
     - +1.508
     - 0
     - +0.081
     - \-
     - 0
     - 551,518
     - `Release 1.6 <2026-12-23_23_release_1_6_metal.rst>`_
   * - 25
     - 020116c to 03d928c
     - release 1.7: the 512-bin derivative's sources, bench and faults, outline from its first
       netlist, arrangements a, b and c judged at placement and global route, b closed at the
       route stage, sign-off with the record written (SIGNOFF OPEN: the power goal)
     - +1.587
     - 0
     - +0.095
     - 0
     - 0
     - 542,691
     - `Release 1.7 <2026-12-24_25_release_1_7_bins512.rst>`_
   * - 26
     - 116d530
     - release 1.7: the eight levels built from a clean clone and signed off four at a time (1.0
       to 1.6 SIGNOFF PASS, 1.7 SIGNOFF OPEN on the power goal), every project script passing,
       the layouts of 1.0 to 1.6 equal to their checksums, CI
     - +1.587
     - 0
     - +0.095
     - 0
     - 0
     - 542,691
     - `Release 1.7 <2026-12-24_25_release_1_7_bins512.rst>`_
   * - 27
     - a2f822e
     - every release's power counted with each memory access at its duty (``power.macro_mw``
       from ``make sram-power`` on each level's run), the records renewed, and the supply figure
       of 1.6 over frame 1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Power of every release and release 1.8 <2026-12-24_27_power_count_release_1_8.rst>`_
   * - 28
     - 01f6fe4 to 241381c
     - release 1.8: memory enables, three power attempts laid out and judged with the workload's
       power, sign-off with the record written (power goal open), supply figure
     - +1.617
     - 0
     - +0.089
     - 5 (route stage's global route)
     - 0
     - 546,993
     - `Power of every release and release 1.8 <2026-12-24_27_power_count_release_1_8.rst>`_
   * - 29
     - e339d01
     - release 1.8: the nine levels built from a clean clone and signed off four at a time (1.0
       and 1.1 SIGNOFF PASS, 1.2 to 1.8 SIGNOFF OPEN on the power goal alone), every project
       script passing, the supply runs, the layouts of 1.0 to 1.7 equal to their checksums, CI
     - +1.617
     - 0
     - +0.089
     - 5 (route stage's global route)
     - 0
     - 546,993
     - `Power of every release and release 1.8 <2026-12-24_27_power_count_release_1_8.rst>`_
   * - 30
     - d6c1650
     - release 1.8: the kit's density rules (every layer that the block draws met, Metal2 35.11%;
       TM2.c the chip's, in ``signoff/pending``) and its whole DRC deck with the extra rules (862
       rules, no marker) on the released GDS
     - \-
     - \-
     - \-
     - \-
     - 0
     - 546,993
     - `Density rules and the whole DRC deck on release 1.8 <2026-12-25_30_density_drc_release_1_8.rst>`_
   * - 31
     - f874946
     - release 1.8: the nine levels built from a clean clone and signed off four at a time, 1.8
       first with its density rules and whole DRC deck (1.0 and 1.1 SIGNOFF PASS, 1.2 to 1.8
       SIGNOFF OPEN on the power goal alone), every project script passing, the supply runs, the
       layouts of 1.0 to 1.8 equal to their checksums
     - +1.617
     - 0
     - +0.089
     - 5 (route stage's global route)
     - 0
     - 546,993
     - `Density rules and the whole DRC deck on release 1.8 <2026-12-25_30_density_drc_release_1_8.rst>`_
