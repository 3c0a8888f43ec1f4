First routed layout and whole sign-off
======================================

The clock tree, routing and GDS stages were added and the whole sign-off command was run on the
routed design, in both modes and at the slow, typical and fast corners, with DRC and LVS.

Clock tree and routing
----------------------

Both trees keep the fanout limit of 8. The SRAM clock pins are given a lead of 0.5 ns before
the tree is built, and the tree builds it in: after routing they lead the core registers by
0.45 to 0.58 ns at the slow corner and 0.20 to 0.24 ns at the fast one. Buffers at the reg_clk
root keep the mean register arrival of that tree within 0.035 ns of the core tree. A buffer
distance at the root was tried and dropped: at 160 um the tree was 29 to 33 levels deep with
3.7 ns of latency, against 1.8 ns without one.

First whole run
---------------

The first whole run failed on three checks::

    slack        hold/shift/fast_1p32V_m40C  -0.0269 ns, reg_rst_n to u_reg_reset.stage_n$_DFF_P_/D
    slack        hold/shift/typ_1p20V_25C    -0.0058 ns
    electrical   port_buffers  188 ports meet logic with no buffer or pad between
    record       run           runs/signoff.csv has no row

In shift mode the reset synchronizers pass their pins straight through, so the shift constraints
time each reset pin as data into the first synchronizer stage. The functional constraints cut
hold on that path, as on any asynchronous pin, so the flow never repaired it. The clock tree
stage now takes the cut back for one more hold repair and reads the constraints again after
it. The placement stage now buffers every port before repair, with the scan ports released
from case analysis so that their nets are buffered too.

Second whole run
----------------

At commit 42f192b only ``record:run`` failed, since no figures had been recorded yet. That row
stood in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run (42f192b)
   * - Setup WNS, worst mode and corner
     - 1.62 ns
     - 1.038 ns
   * - Hold WNS, worst mode and corner
     - -0.027 ns (shift)
     - 0.111 ns
   * - Ports without a buffer
     - 188
     - 0
   * - Static IR drop
     - 0.23%
     - 0.32%
   * - Power (workload, typical corner)
     - 41.1 mW
     - 41.4 mW
   * - DRC and LVS
     - passed
     - passed, 0 markers

The accumulate loops at that commit, with extracted parasitics and propagated clocks, had
2.97 ns of setup slack at the slow corner and 6.84 ns at the fast one, against 0.99 and 3.46 ns
for the block. These figures come from the project's loop slack script, which reads about
50 ps more pessimistic than sign-off on the same path (0.988 against 1.038 ns), probably
because it extracts without the kit's via resistances. That cause was not confirmed.

Global routing of that layout left 90 tracks over the adjusted capacity (all with free tracks),
and the detailed router finished with no violation. The next run addresses the overflow.
