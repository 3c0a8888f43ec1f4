Release 1.6: STATUS and the ID revision in metal alone
======================================================

Release 1.6 is the first metal revision of the routed 1.5 block. It adds ``STATUS`` at 0x18
(bit 0 saturation seen, bit 1 last profile saturated) and the revision 0x02 of ``ID``, built from
spare cells of 1.5 and rewired in Metal1 to Metal5 and Via1 to Via4 only. The source and test
changes are the patches of ``eco/status/``, which apply after those of 1.1 to a copy in
``build/metal/source``. The change file of the metal stage is ``eco/status/status_metal.tcl``, and
the configuration ``signoff/azimuthal_integrator_metal.toml`` includes the specification's
``signoff/azimuthal_integrator_compact.limits.toml``, with a frozen table against the routed 1.5
DEF. Sign-off figures come from the recorded run of that configuration (run 23), and the make
signoff of seven levels is run 24.

Mapping
-------

The RTL puts three flip-flops at the profile output register: saturation seen, the flags of the
profile's earlier beats, and last profile saturated, each loading when a beat is taken. The read
data multiplexer of the register bank takes ``{30'd0, status}`` at word 6, and ``ID`` ends in
0x02. On the routed base, two islands of the statistics region take the status logic and two
of the register region the decode and the read data terms:

.. list-table::
   :header-rows: 1

   * - Island, place (um)
     - Spare
     - Function
   * - 12 (2263, 302)
     - ``sdfrbpq_1_0``, ``nand3_1_0``, ``inv_2_0``, ``o21ai_1_0``, ``inv_2_1``
     - saturation seen: D = rst_n & (seen | tvalid & tready & flag)
   * - 12
     - ``sdfrbpq_1_1``, ``nand2_1_0``, ``mux2_1_1``, ``mux2_1_0``
     - flags so far: hold while no beat is taken, the carry when one is, reset through a tie low
   * - 12
     - ``buf_8_0``
     - drives saturation seen to the register bank
   * - 05 (2273, 113)
     - ``inv_2_1``
     - active-low copy of the synchronized core reset for the three flip-flops
   * - 05
     - ``nor2_1_0``, ``inv_2_0``, ``nor2_1_1``
     - the flags with the current beat, and the carry (cleared by a last beat)
   * - 05
     - ``sdfrbpq_1_0``, ``nand3_1_0``, ``mux2_1_1``, ``mux2_1_0``
     - last profile saturated: taken with a last beat, held otherwise, reset through a tie low
   * - 05
     - ``buf_8_0``
     - drives last profile saturated to the register bank
   * - 01 (333, 15)
     - ``nor2_1_0``, ``nor2_1_1``, ``nand2_1_0``, ``nand2_1_1``, ``a21oi_1_0``,
       ``o21ai_1_0``, ``nand3_1_0``, ``inv_2_0``
     - ``read_word`` = 6 and = 0 (and its complement)
   * - 03 (515, 45)
     - ``a21oi_1_0``, ``xnor2_1_0``
     - ``s_axil_rdata[0]``: the old term inverted at word 0, and at word 6 with saturation seen
   * - 03
     - ``inv_2_0``, ``inv_2_1``, ``o21ai_1_0``, ``mux2_1_1``
     - ``s_axil_rdata[1]``: a 1 in place of the old term at word 0, and at word 6 with the last
       profile saturated

The existing signals are named in the change file by the pins that drive them: the ``Q`` of
``m_prof_tvalid``, ``out_last`` and ``out_data[59]``, the port buffer of ``m_prof_tready``, the
six ``read_word`` flip-flops, the D nets of ``s_axil_rdata[1:0]`` and the repair buffer
``rebuffer3708`` of the synchronized core reset, whose net already feeds the profile output
register's next state. A first layout took that net to all three flip-flops, and sign-off's
electrical check failed it at nine loads against the library's eight::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer3708/X 9 (at most 8)

One spare inverter of island 05 now takes the net and drives the three flip-flops as an
active-low reset, with the multiplexers' selects and the OR-AND gate's enable turned to match.
The used spares keep their names, scan data, scan enable and clock, and the chains traced in
the 1.6 database equal those of 1.5 (``build/views/scan_compare.txt``). ``make metal-spares``
lists 33 used spares and 975 left, and none of the antenna diodes was needed.

Routes
------

The metal stage took the wires off the 66 nets whose pins changed, 20 of them tie nets of the
islands, and routed them again on Metal2 to Metal5 in 4 s with no router or antenna violation.
Sign-off's frozen check counts 67 nets rerouted. The two long wires run along the south of the
die, one of them over the single-port SRAM on Metal5 (``doc/images/change.png``):

.. list-table::
   :header-rows: 1

   * - Wire
     - Length (um)
     - Driver
     - Slew at the far end, slow / fast (ns)
     - Setup slack, slow / fast (ns)
   * - ``status_seen_far``
     - 1,975.5
     - ``spare_12_buf_8_0``
     - 0.245 / 0.151
     - +7.299 / +8.502
   * - ``status_last_far``
     - 1,830.5
     - ``spare_05_buf_8_0``
     - 0.233 / 0.142
     - +7.355 / +8.508

The other new nets are 3 to 264 um long. The base nets that gained loads grew by up to 212 um
(the saturation flag, 44.6 to 257.0 um, and the reset buffer's net, 474.8 to 554.5 um). The
change added 6,408 um of wire in all. These are the first fix wires at the distances of the
spare check: a 2 mm wire driven by the island's ``sg13g2_buf_8`` keeps a slew of 0.25 ns and
more than 7 ns of slack on a one-period path.

Timing through the change
-------------------------

``make status-paths`` reads the routed database with the views' parasitics, one corner a
session:

::

    new paths at the slow corner
    group                            setup      hold  worst setup path
    profile registers to status      3.426     0.753  m_prof_tready -> spare_12_sdfrbpq_1_1/D
    core reset to status             3.797     4.313  u_core_reset.synced_n$_DFF_P_/Q -> spare_12_sdfrbpq_1_1/D
    status to status                 7.479     0.912  spare_12_sdfrbpq_1_1/Q -> spare_12_sdfrbpq_1_1/D
    status to s_axil_rdata           7.299     1.170  spare_12_sdfrbpq_1_0/Q -> u_register_bank.s_axil_rdata[0]$_DFFE_PP_/D
    read_word to s_axil_rdata       15.727     1.242  u_register_bank.read_word[4]$_DFFE_PP_/Q -> u_register_bank.s_axil_rdata[0]$_DFFE_PP_/D
    new paths at the fast corner
    profile registers to status      4.340     0.312  m_prof_tready -> spare_05_sdfrbpq_1_0/D
    core reset to status             7.319     1.586  u_core_reset.synced_n$_DFF_P_/Q -> spare_12_sdfrbpq_1_0/D
    status to status                 8.697     0.328  spare_12_sdfrbpq_1_1/Q -> spare_05_sdfrbpq_1_0/D
    status to s_axil_rdata           8.502     0.391  spare_12_sdfrbpq_1_0/Q -> u_register_bank.s_axil_rdata[0]$_DFFE_PP_/D
    read_word to s_axil_rdata       17.852     0.438  u_register_bank.read_word[4]$_DFFE_PP_/Q -> u_register_bank.s_axil_rdata[0]$_DFFE_PP_/D

The status read is timed at one ``core_clk`` period, as the counters are, with no exception. The
worst hold into a spare flip-flop is +0.312 ns, so no inverter pair was put in a path. The
script first failed on the 1.5 layout, whose spare flip-flops take no path from the profile
registers. The block's worst setup (+1.508 ns) and hold (+0.081 ns), the loop slack (2.642 and
6.658 ns) and the SRAM reads (+1.613 ns or more, hold +2.297 ns or more) are those of 1.5.

Frozen result and equivalence
-----------------------------

::

    PASS  frozen       7 of 7 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 67

``equiv`` compares the routed netlist with a synthesis of the 1.6 sources at the settings of the
1.2 netlist (``make metal-synth``, 22,279 cells, 236 clock gates, none on the status flip-flops),
and ``rtl`` with the 1.6 Verilog. Both matched the spare flip-flops to the RTL's registers with
no map and no ``except``. The project's own proof of the routed netlist (``make
metal-equiv-final``) first ended not equivalent on a copy whose ``s_axil_rdata[1]`` multiplexer
has its inputs swapped, in 41 s, and then proved the netlist equivalent.

Function checks
---------------

The bench checks ``STATUS`` against the model at the edge where each read's data register loads.
The status case, joined to the frame number run, holds the first saturated beat after each
reset, saturated last beats and a clean last beat after a saturated beat of its profile for 17
to 23 cycles, and reads inside the stall, at the edge that takes the beat and after it. It takes
one saturated last beat between two ``reg_clk`` edges and reads it one core cycle later. It cuts
a profile after a saturated beat with a core reset, and resets the register domain alone with
both bits set. The registers run reads every word from 0x00 to 0xFC. Eight planted status faults
are each caught by their named run, and two of them (the gathered flags taken while
``m_prof_tready`` is low, and bit 1 a core cycle behind bit 0) were missed by the first status
bench, which the review of the plan found (design review L5 and L12). The default draw put one
mutant in the status logic, which the wrap run caught. Fifteen mutations of the status logic by
hand were each caught by some run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 23)
     - Release 1.5 (run 21)
   * - Verdict
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Workload power
     - 58.946 mW
     - 58.955 mW
   * - Setup, hold
     - +1.508, +0.081 ns
     - +1.508, +0.081 ns
   * - Static drop
     - 1.307 mV
     - 1.307 mV
   * - Mean ``core_clk`` arrival, skew, port skew
     - 1.854, 0.316, 0.144 ns
     - 1.853, 0.323, 0.150 ns
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - \-
   * - Wire
     - 1,726,606 um
     - 1,720,200 um
   * - Coverage, mutants, faults
     - 99.7% and 99.0%, 30 of 30 and 20 of 20, 13 of 13
     - 99.7% and 99.0%, 30 of 30 and 20 of 20, 8 of 8

The clock figures differ from 1.5's by 7 ps at most, though the change moved no cell and touched
no clock net. The section on the clock figures below traces why. The masks that change are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5; the
30 new Metal1 shapes lie inside the cells' own pins and leave its merged geometry as it was
(``make metal-masks``, 13 of 43 GDS layers differ, none held). The LEF equals 1.5's, antenna
figures included, and the timing models stay within 14 ps of the routed block.

Seven levels from a clean clone
-------------------------------

``make signoff`` on a clean clone of 1aa3eea with an empty home (run 24) built the shared inputs,
then six chains side by side in 929 s, and ran the seven sign-off runs four at a time on three
cores each, starting the next as one ended. A seventh run beside the six of release 1.5 would not
have fitted in the machine's 47 GB (4 GB were left at their peak).

::

    level 1.0  exit 0  from     0 s for  1014 s
    level 1.3  exit 0  from     0 s for  1016 s
    level 1.1  exit 0  from     0 s for  1022 s
    level 1.2  exit 0  from     0 s for  1092 s
    level 1.4  exit 0  from  1014 s for  1022 s
    level 1.5  exit 0  from  1016 s for  1100 s
    level 1.6  exit 0  from  1022 s for  1240 s
    sign-off levels: 7 in 2262 s, 4 at a time; memory in use peaked at 33.9 GB at 565 s
    signoff      passed     1170 s  SIGNOFF PASS azimuthal_integrator_metal: 32 passed; not applicable: rebuilt, levels
    status-paths passed        2 s
    metal-scan-shift passed        3 s
    metal-equiv-final passed       32 s
    metal-spares passed        4 s
    metal-masks  passed       19 s
    make signoff: 11 passed, 0 open, 0 failed

Every level gave SIGNOFF PASS (1.0 with 31 checks, the others with 32), held to its recorded
figures, and every project script passed on each. The whole run took about 54 minutes. The 1.4,
1.5 and 1.6 DEF, netlist and GDS equal those built in the working tree from the 1.5 release
sources, byte for byte. The builds of runs 16 to 22 were not kept on this machine, so 1.0 to 1.3
are held to their recorded figures alone, and ``runs/layout_checksums.txt`` now keeps the
checksums of every release's routed DEF, netlist and GDS from this run (``make layout-rebuilt``).
The release run of the 1.6 configuration (``signoff run signoff/azimuthal_integrator_metal.toml
--release -j 8``) on that build passed with nothing open in 606 s, and CI (``.ci/run``, 22 steps
with the function checks of the 1.6 sources) passed on a clean clone of 6e9c20e, which adds only
the checksum target to 1aa3eea, with an empty home in 502 s, and again on 30a6dea, with the
final documents, in 460 s. The kit's density rules on the 1.6
GDS pass on every layer that the block draws (Activ 36.15%, GatPoly 22.36%, Metal1 36.40%, Metal2
38.77%, Metal3 41.13%, Metal4 44.54%, Metal5 35.16%, TopMetal1 49.10%) and fail only TM2.c,
TopMetal2 being the chip's, as for 1.5. The whole DRC deck with the kit's
extra rules found nothing in the 1.6 GDS (842 s).

Not checked
-----------

Scan capture is not simulated, so the status logic is checked in functional mode only, and the
chip's scan patterns must be generated anew for the three spare flip-flops that now capture it.
The second-nearest island, the antenna diode on a long fix wire and a fix register on
``reg_clk`` were not needed and were not tried. The antenna
check of sign-off and of the router passed on the rerouted nets, and the stricter copy of the
kit's antenna deck was not run.

Clock figures against 1.5
-------------------------

The clock figures of 1.6 moved because the extraction of 86 clock nets changed, though the
wiring of only one of them did. Sign-off's extraction grounds a coupling under 0.1 fF, and the
wires that the metal stage laid or rerouted now run beside clock wires that they did not pass in
1.5, so each such clock net gains ground capacitance and lists the new neighbour with a coupling
of zero. One net explains the skew. ``status_last_far`` runs on Metal5 at y = 50.82 um, on the
track next to the 42.7 um Metal5 run of ``clknet_leaf_34_core_clk`` at y = 49.98 um, which
gained 1.37 fF (15%) on its ``sg13g2_buf_1`` driver (the SPEF gives pF before the slow corner's
scale of 1.12)::

    1.5   *D_NET *1706 0.00801872     ...  10 *1706:8 0.00339641
    1.6   *D_NET *1706 0.00924492     ...  10 *1706:8 0.0039952    16 *1706:48 *20390:20 0

Its three registers (``u_core_reset.stage_n``, ``u_core_reset.synced_n`` and
``spare_04_sdfrbpq_1_1``) were the earliest of ``core_clk`` in 1.5 and are 6.7 ps later in 1.6.
Skew and port skew are both measured from the earliest register, so both fell by 6.6 ps, while
the means moved by 0.12 ps (``core_clk``) and 0.56 ps (``reg_clk``)::

    1.5   port_skew/shift/slow_1p08V_125C/core_clk: 0.15014 ns (at most 1.2), u_core_reset.stage_n$_DFF_P_/CLK at 1.703, mean 1.853
    1.6   port_skew/shift/slow_1p08V_125C/core_clk: 0.14353 ns (at most 1.2), u_core_reset.stage_n$_DFF_P_/CLK at 1.71, mean 1.854

The rerouted net of the reset buffer ``rebuffer3708`` (``net3708``) left a ``u_statistics``
clock net and joined another. The read data nets of the register bank moved two of its clock
nets. Of the long status wires, ``status_last_far`` also adds 1.06 fF to a ``reg_clk`` leaf and
0.33 fF or less to five other clock nets, and ``status_seen_far`` adds 0.26 fF or less to six.
The one clock net whose wiring changed (``clknet_leaf_5_u_statistics__00031_``, a Metal3 jog
moved by 4.2 um beside island 05) lost 0.26 fF and moved its registers by 0.13 ps. Capacitance
is at the slow corner, and arrivals are the sign-off runs' register arrivals at that corner:

.. list-table::
   :header-rows: 1

   * - Clock net
     - 1.5 (fF)
     - 1.6 (fF)
     - Changed neighbour
     - Registers, arrival change (ps)
   * - ``clknet_leaf_34_core_clk``
     - 8.981
     - 10.354
     - ``status_last_far`` added
     - 3, +6.7 to +6.8
   * - ``clknet_leaf_6_u_statistics__00002_``
     - 24.830
     - 23.100
     - ``net3708`` removed
     - 8 (``quotient``), -4.0 to -3.9
   * - ``clknet_2_1__f_u_statistics__00003_``
     - 16.348
     - 17.511
     - ``net3708`` added
     - 4 (``square_sum``), +1.5
   * - ``clknet_leaf_6_reg_clk``
     - 10.967
     - 12.024
     - ``status_last_far`` added
     - 7 (``clip_k``), +2.6 to +2.7
   * - ``clknet_0_u_register_bank__003_``
     - 7.718
     - 8.364
     - ``read_word[3]``, ``status_read_6`` added
     - 6 (``read_word``), +2.5
   * - ``clknet_leaf_195_core_clk``
     - 11.147
     - 11.519
     - ``net4533`` added
     - 3 (``out_last``), +1.8

``scripts/compare_parasitics.py`` lists these from the two routed DEFs and the two slow SPEFs (67
nets with other wiring, 1 of them a clock net, 86 clock nets with another capacitance). The
difference is not noise. Both releases' SPEFs, extracted again by the run of seven levels, equal
the hand-off SPEFs line for line, and the three sign-off runs of 1.6 (run 23, run 24 and the
release run) give the same clock figures to the last digit.

To confirm the cause, the timer read each routed DEF with its slow SPEF, propagated clocks and 5%
OCV. The ``core_clk`` registers spread over 0.32255 ns in 1.5 and 0.31595 ns in 1.6, against
0.32261 and 0.31598 ns in sign-off. Copying the 1.5 capacitance of ``clknet_leaf_34_core_clk``
alone into the 1.6 SPEF brought the spread back to 0.32230 ns. Copying that of all 86 clock nets
gave 0.32255 ns and the means of 1.5 within 0.002 ps, with no register more than 0.4 ps from its
1.5 arrival.

The 1.6 clock figures stand as measured, since nothing in the layout is wrong and every figure is
far inside its limit. In the functional mode the worst port register of ``core_clk`` is now
``spare_12_sdfrbpq_1_1`` (1.731 ns, one of 379 port registers against 376), as the status
flip-flops take ``m_prof_tready``. Only the slow corner was traced, and the typical and fast
figures, which moved by less, were not. The check that copied the capacitances was done once by
hand and is not kept.
