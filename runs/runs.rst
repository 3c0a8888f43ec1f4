Runs
====

Each row is a run that decided something. Slack is in ns at the slow corner (setup) and the
fast corner (hold), with 5% OCV and the specification's uncertainty. Area is the standard-cell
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
