Hand-off parasitics, loop slack and timing models
=================================================

These runs used the signed-off layout of run 4 unchanged and rebuilt only the views. The loop
slack script had read the lane 1 accumulate loop about 100 ps more pessimistic than sign-off at
the slow corner. The difference had been put down to via resistance without a measurement.

Loop path, both ways
--------------------

The path is lane 1's worst loop path, from ``sum_word[0]`` to ``sum_word[29]/D``. It was timed
at the slow corner on four sets of parasitics, each in a session of its own with sign-off's
order of SPEF, constraints and SPEF again. The timer made no difference: the layout tool and
OpenROAD gave the same slack within 1 ps on the old SPEF and on sign-off's.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Launch clock (ns)
     - Data (ns)
     - Capture clock (ns)
     - Slack (ns)
   * - old hand-off SPEF (layout tool's extraction, 2 ohm vias)
     - 1.548
     - 6.216
     - 11.113
     - 2.823
   * - the same extraction with the kit's 20 ohm vias
     - 1.622
     - 6.217
     - 11.179
     - 2.820
   * - sign-off's SPEF (OpenRCX)
     - 1.608
     - 6.119
     - 11.168
     - 2.920

Via resistance is not the cause. The layout database carries the 2 ohm that the platform's RC
estimate gives each via, against 20 ohm in the technology LEF, and the old extraction read it
from there, so the sum of the block's resistors was 1.27 Mohm against 5.59 Mohm in sign-off's
SPEF. The kit's value makes both clock paths about 70 ps longer, which cancels, and moves the
slack by 3 ps. The cause is capacitance. With the same rules file, the old extraction read
290.9 pF over all nets at the slow corner and OpenRCX 282.3 pF (3.0% less), and the data path
is 98 ps shorter on OpenRCX's figures. None of the old extraction's options came closer than
1.1%.

Both corners of sign-off take one nominal extraction of the kit's ``IHP_rcx_patterns.rules``
and differ only in the SPEF's ``C_UNIT`` line (1.12 at the slow corner, 0.88 at the fast one).
Resistance is the same in all three files. The hand-off SPEF is now extracted the same way
from the routed DEF (``flow/extract.tcl``) and equals sign-off's file but for the date line.

The loop script also loaded both corners in one session. The port budgets' reference register
was then chosen over both corners, and the fast block slack read 3.808 ns against 3.843. It now
loads one corner a session.

.. list-table::
   :header-rows: 1

   * - ``make loop-slack``
     - Lane 1 loop, slow
     - Lane 1 loop, fast
     - Block, slow
     - Block, fast
   * - before (commit c63f51d)
     - 2.823
     - 6.799
     - 1.466
     - 3.842
   * - after (commit e38db76)
     - 2.920
     - 6.818
     - 1.580
     - 3.844
   * - sign-off's timer and files on the same path
     - 2.921
     - 6.818
     - 1.580
     - 3.843

The loop figures of the last row come from OpenROAD on the database and SPEF that
``signoff run --only slack`` left in its folder, with the same Liberty. The block figures are
the sign-off run's own.

Timing models against the budgets
---------------------------------

``make views`` writes ``build/views/liberty_budgets.txt``. Each port's model slack against its
budget is set beside the slack of the routed block at the same corner with the same SPEF,
timed in OpenROAD as sign-off times it. The model's delay arcs carry no derate and are derated
by 5% in the comparison, as a chip's timer derates them. Worst slack of each group, from the
model, at the slow and fast corners (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Left inside
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``s_pix_*`` in
     - 5.519
     - 3.757
     - 0.364
     - 4.885
     - 0.105
   * - ``s_pix_tready``
     - 5.519
     - 4.769
     - 0.606
     - 5.227
     - 0.205
   * - ``s_tab_*`` in
     - 4.569
     - 2.587
     - 0.405
     - 3.847
     - 0.122
   * - ``s_tab_tready``
     - 4.569
     - 3.579
     - 0.790
     - 4.201
     - 0.262
   * - ``m_prof_tready``
     - 5.019
     - 3.261
     - 0.455
     - 4.328
     - 0.128
   * - ``m_prof_*`` out
     - 5.019
     - 4.298
     - 0.438
     - 4.721
     - 0.166
   * - ``s_axil_*`` in
     - 9.427
     - 7.874
     - 0.334
     - 8.798
     - 0.099
   * - ``s_axil_*`` out
     - 9.427
     - 8.757
     - 0.450
     - 9.159
     - 0.155
   * - ``scan_*`` in
     - 4.569
     - 2.873
     - 0.400
     - 3.946
     - 0.101
   * - ``scan_*`` out
     - 4.569
     - 2.818
     - 0.817
     - 3.941
     - 0.254

Model and routed slack agree within 19 ps on every timed port at every corner, but for the hold
of ``s_axil_wvalid`` at the slow corner, where the model is 23 ps pessimistic (0.535 against
0.558 ns). Its rising edge agrees within 9 ps, and its falling edge's hold constraint in the
model is 41 ps above the routed one. The model is written by the layout tool's timer, and on
the falling path to ``u_register_bank.held_data[6]`` that timer gives the
``sg13g2_a22oi_1`` stage ``u_register_bank._322_`` a delay of 0.126 ns where sign-off's timer
gives 0.152 ns. The cell's arcs from B1 depend on the state of A1 and A2, and the two timers
take different arcs for the early path. The data then arrives 33 ps earlier (1.871 against
1.904 ns), and the model asks for about that much more hold, on the safe side. The reset pins have
setup arcs but no budget, since they are bound by a maximum delay. The 57 ports that no path
times (constant outputs, unread inputs, ``scan_en`` and ``scan_mode``) have no arc.

The first comparison read the output ports 100 to 170 ps optimistic in the model, and the
inputs about 25 ps apart. Three causes were found and taken into the comparison. The routed
port timing had run in the layout tool's timer, which takes an output delay's reference
register at its early arrival for setup and late for hold, the reverse of sign-off's, and
picks another register. The model's delay arcs are underated. The model's arcs count from its
clock pins, which the routed timing reaches through the constraints' driving cells (33 ps on
``core_clk`` and 7 ps on ``reg_clk`` at the slow corner). The check fails on a timed port without its arc and on a model line it cannot
read, and was seen to fail on ``tests/cases/liberty_missing_arc.lib`` and
``tests/cases/liberty_unparsed_line.lib``.

Not checked
-----------

The hand-off SPEF and the models were not read by a chip-level timer. The LEF abstract,
netlist and SDC views were not looked at in these runs.
