Closure sign-off
================

The layout of run 4 was kept. The testbench gained the wrap run, a workload frame at the bound
of the turnaround condition and cases for the surviving mutants of other draws. Five planted
faults were added for the faults check, the hand-off parasitics were brought to sign-off's
(run 5), and the specification's limits gained the frozen outline as a goal on
``die_area_um2``. The whole sign-off then ran with ``make signoff SIGNOFF_RECORD=1
SIGNOFF_CORES=8`` at commit 6ecb899, and its figures were recorded in commit bcfa742.

::

    signoff      passed      446 s  SIGNOFF PASS azimuthal_integrator: 30 passed; not applicable: frozen, rebuilt, levels, record
    loop-slack   passed        0 s  slow loop worst 2.920; slow block worst 1.580; fast loop worst 6.818; fast block worst 3.844
    scan-shift-final passed        2 s
    four-state   passed        0 s
    make signoff: 6 passed, 0 open, 0 failed

The goals check judged ``die_area_um2`` at 4,280,474 um2 (2,527.68 x 1,693.44 um), and the
faults check caught all five planted faults (lines shortened after the run name).

::

    PASS  faults       5 of 5 items passed
      pass forward_sum_removed: caught by bench:run/test=bursts,seed=1
      pass hold_released_early: caught by bench:run/test=edges,seed=1
      pass lane_wraps: caught by bench:run/test=wrap,seed=1
      pass pixel_tuser_ignored: caught by bench:run/test=mismatch,seed=1
      pass empty_sector_kept: caught by bench:run/test=edges,seed=1

Changes against run 4
---------------------

The workload run now holds a frame of 33,165 cycles at the bound of the turnaround condition, so
the run is 2.5 times as long and its activity is more sustained. The power that sign-off reads
from it rose from 41.6 to 64.4 mW, while the worst static drop stayed at 0.29% of the supply.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (eb0c66a)
     - This run (6ecb899)
   * - Holdoff
     - 1,017 cycles, statistics idle at the boundary
     - 1,017 cycles at the condition's bound
   * - Throughput
     - 2.9891 contributions a cycle
     - 2.9871
   * - Workload cycles
     - 26,760
     - 67,010
   * - Power, workload
     - 41.6 mW
     - 64.4 mW
   * - Static IR drop, worst rail
     - 3.45 mV (0.29%)
     - 3.47 mV (0.29%)
   * - Accumulate loop slack, slow and fast (``make loop-slack``)
     - 2.823 and 6.799 ns
     - 2.920 and 6.818 ns
   * - Setup and hold WNS
     - +1.580 and +0.091 ns
     - +1.580 and +0.091 ns
   * - Faults caught
     - none listed
     - 5 of 5

The loop slack moved because the hand-off parasitics now equal sign-off's (run 5), not because
the layout changed.

Mutant draws
------------

The function checks were run with two other mutant draws on the same commit.

::

    signoff run signoff/azimuthal_integrator.toml --only design,bench,mutants --seed 1
      note: survivor 20 (all): rtl/statistics_sector_means.sv:183: ... word_over stuck at 0 ...
      note: survivor 29 (all): rtl/lane_accumulator.sv:76: ... address_valid
      note: survivor 103 (control): rtl/statistics_clipping.sv:257: ... valid_deviation
    signoff run signoff/azimuthal_integrator.toml --only design,bench,mutants --seed 2
      PASS  mutants      2 of 2 items passed

The three survivors of seed 1 change no port, for the reasons in the design review, section
Equivalent mutants. Seed 2 leaves none.

Not checked here: the kit's density rules, and the extra DRC rules, which ran on the same
layout in run 6.
