======================
Building and releasing
======================

Every release of the azimuthal integrator is built from the current checkout. The RTL in
``rtl/`` is that of release 1.0, frozen since commit eb0c66a. The patches of ``eco/`` turn it
into the RTL of releases 1.1 to 1.5, and those of ``eco/status/``, applied on top of them, into
that of 1.6. The 512-bin derivative, release 1.7, is the 1.6 sources with the new files of
``bins512/files/`` laid over a copy and the patches of ``bins512/`` applied last. The tools that the build needs are listed in the README, section Building, and the
synthesis, layout, simulation and equivalence tools with their versions in ``tools/README.rst``.
Every output goes to ``build/``, which is never committed.

Releases
========

The RTL and layout scripts build each release as released. The settings of 1.2 to 1.5 and 1.7
stand in files of their own, which only their own flows read, each in its own build folder.

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Settings
     - Build folder
   * - 1.0
     - ``make layout``
     - \-
     - ``build/layout``
   * - 1.1
     - ``make eco``, from the 1.0 layout
     - \-
     - ``build/eco``
   * - 1.2
     - ``make power-layout``
     - ``flow/power_settings.tcl``
     - ``build/power``
   * - 1.3
     - ``make grade-layout``
     - ``flow/grade_settings.tcl``
     - ``build/grade``
   * - 1.4
     - ``make compact-layout``
     - ``flow/compact_settings.tcl``
     - ``build/compact``
   * - 1.5
     - ``make spares-layout``
     - ``flow/spares_settings.tcl``
     - ``build/spares``
   * - 1.6
     - ``make metal-layout``, the change on the 1.5 layout
     - ``eco/status/status_metal.tcl``
     - ``build/metal``
   * - 1.7
     - ``make bins512-layout``, from its own synthesis
     - ``flow/bins512_settings.tcl``
     - ``build/bins512``

``make views`` builds the hand-off views of a release (``RELEASE=1.0`` to ``1.5`` or ``1.7``, or
1.6 by default). The functional constraints take the 1.3 period from ``CORE_CLK_PERIOD_NS``, which only
the 1.3 steps and configuration set. The block is flat, so its flat timing is the sign-off
command's own.

The 1.4, 1.5 and 1.6 layouts and GDS of run 24 equal, byte for byte, those built from the 1.5
release sources on the same machine. The builds of runs 16 to 22 were not kept, so 1.0 to 1.3
are held to their recorded sign-off figures alone. ``runs/layout_checksums.txt`` keeps the
checksums of every release's routed DEF, netlist and GDS from run 24, and ``make
layout-rebuilt`` holds a rebuild to them.

A clean checkout needs no other set-up:

::

    make metal-layout           # the 1.5 layout from the 1.2 synthesis, and the 1.6 change on it
    make compact-layout views-1.4 views-1.5 views   # the views of 1.4 and 1.5, and then those of 1.6
    make bins512-layout views-1.7   # the 512-bin derivative and its views
    make bins512-power-layout views-1.8   # release 1.8 and its views
    make signoff                # the nine levels from scratch, each signed off, and the supplies

Release 1.7
===========

Release 1.7 is a block of its own, built from its own sources, synthesis and layout. Its build
folder is ``build/bins512``, and its views go to ``build/views-1.7``.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - Sources
     - ``make bins512-source``
     - the 1.6 sources with ``bins512/files/`` laid over them and the patches of ``eco/``,
       ``eco/status/`` and ``bins512/`` applied in that order, without offset or fuzz, in
       ``build/bins512/source``; the cases of ``tests/cases/bins512/``
   * - Synthesis
     - ``make bins512-synth``
     - the netlist with the clock gating of 1.2, against the slow Liberty of the 512-word
       macros, in ``build/bins512/synth``
   * - Layout
     - ``make bins512-layout``
     - floorplan, grid, scan, spare islands, placement, global-route probe, clock trees, routing,
       GDS and pictures in ``build/bins512/layout``, with the settings of
       ``flow/bins512_settings.tcl``, the pin order of 1.4 and the frozen core of 1,879.20 x
       1,254.96 um
   * - Macro arrangements
     - ``make bins512-trials``
     - the three arrangements of the settings (``BINS512_ARRANGEMENT`` a, b and c) placed and
       globally routed side by side in ``build/bins512/trial_a`` to ``trial_c``, with the probe
       of each
   * - Views
     - ``make views-1.7`` (``make views RELEASE=1.7``)
     - every hand-off view of the derivative in ``build/views-1.7``, with its spare cell list

The release takes arrangement b, in which lane 2 stands as a third pair of macros in the
south-west and the single-port macro in the south-east over a band for the register bank. In the
layout of run 25 each arrangement was placed and globally routed before any tree, with the
figures below.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Overflow
     - Setup WNS on the global routes (ns)
     - Wire length (um)
   * - a, lane 2 side by side under lanes 0 and 1
     - 36
     - +1.565
     - 2,133,570
   * - b, lane 2 in the south-west (the release)
     - 0
     - +1.365
     - 2,225,748
   * - c, each lane's two macros side by side
     - 33
     - +1.455
     - 2,150,854

The project's scripts of release 1.7, which ``make signoff`` runs after the sign-off command on
that level, are listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make loop-slack-1.7``
     - the accumulate loops' worst setup slack at both corners (``build/views-1.7/loop_slack.txt``)
   * - ``make path-classes-1.7``
     - the SRAM read paths with their clock arrivals and the endpoints near failing by class of
       path (``build/views-1.7/sram_reads.txt``, ``path_classes_slow.txt``,
       ``path_classes_fast.txt``)
   * - ``make bins512-scan-shift``
     - the scan shift through every chain of the routed netlist, after it has failed on a copy
       with one clock gate's test enable tied low
   * - ``make bins512-four-state``
     - the four-state simulation of the derivative's sources
   * - ``make bins512-equiv-final``
     - the routed netlist proved equal to the derivative's RTL (``make bins512-equiv`` for the
       placed one)
   * - ``make bins512-ir-worst``
     - the worst drop of each rail of the sign-off run with its nearest strap
   * - ``make bins512-spares-check``
     - the routed layout held to its spare plan, with the distances of this floorplan (gates 300,
       ``core_clk`` flip-flops 340 and ``reg_clk`` flip-flops 840 um), after the check has failed
       on a copy with one tie cut (``build/bins512/spare_check.txt``)
   * - ``make bins512-check-floorplan``
     - the floorplan and scan targets of the derivative (frozen core, 65%, keep-outs, pin sides,
       macro orientation, chains and routing layers)

CI runs four steps of the derivative after those of releases 1.0 to 1.5:
``function-bins512`` (the sign-off command's function checks of the derivative's sources with
its planted faults), ``bins512-ci-flow`` (the flow through placement and the probe with the
floorplan, scan and spare checks of the placed layout), ``bins512-equiv`` (the placed netlist
proved equal to the derivative's RTL) and ``bins512-early`` (the early check on the placed DEF).

Release 1.8
===========

Release 1.8 is built from 1.7's sources with the patches of ``bins512_power/`` applied after
those of ``bins512/`` (``make bins512-power-source``, into ``build/bins512_power/source``). A
second copy, ``build/bins512_power/source_1.7_bench``, leaves out the 1.8 bench and case patches,
so that the 1.7 bench runs unchanged on the 1.8 RTL from the cases of 1.7 (``make
bins512-power-bench-1.7``). The layout (``make bins512-power-layout``) takes
``flow/bins512_power_settings.tcl``, which sources 1.7's settings and places the spare islands
where 1.7's plan put them (``flow/bins512_islands.tsv``, copied from the 1.7 spare stage). The
targets of 1.7 exist for 1.8 under the prefix ``bins512-power-`` (floorplan, place, layout,
check-floorplan, ci-flow, early, scan-shift, four-state, equiv, equiv-final, ir-worst,
spares-check), from one template. ``make bins512-power-sram-power`` holds the sign-off's memory
group within 2% of the own count. ``make bins512-power-density`` and ``make
bins512-power-full-drc`` run the kit's density rules and its whole DRC deck with the extra rules
on the 1.8 GDS, each a sign-off run with ``--only drc`` and its own output folder
(``signoff/azimuthal_integrator_bins512_power_density.toml`` and ``..._full_drc.toml``). The
density run prints every layer's density and ends ``SIGNOFF PARTIAL`` with TM2.c open, the rule of
TopMetal2, which is the chip's and stands in ``signoff/pending``; any other failure of either run
fails its target.

A power attempt is laid out in a folder of its own: ``BINS512_POWER=build/trials/NAME`` with
``BINS512_POWER_WITHOUT`` naming patches to leave out and ``BINS512_POWER_WITH`` patches of
``bins512_power/trials`` to add, and judged with ``signoff run
signoff/azimuthal_integrator_bins512_power.toml -D layout=... -D source=... -D synth=... --only
power``. Run 28 gives the four layouts.

The supply figures are ``make supply-1.6`` and ``make supply-1.8``: the sign-off's power and drop
over frame 1 of the workload, from ``signoff/azimuthal_integrator_metal_supply.toml`` (which
shares ``signoff/azimuthal_integrator_metal_common.toml`` with the 1.6 configuration) and
``signoff/azimuthal_integrator_bins512_power_supply.toml``, each followed by ``make sram-power`` on
its run. ``make supply-windows`` measures the window of each release with
``tools/stream_window.sh`` and holds the 1.6 configuration's window to it, after the comparison has
failed on a copy with the window's end moved.

Sign-off run
============

``make signoff`` rebuilds the nine levels from a clean checkout, runs the whole sign-off of each
with the project's scripts, then the supply figures of 1.6 and 1.8, and runs outside CI before
each release, recorded in ``runs/``. The 1.8 level also runs the kit's density rules and its
whole DRC deck with the extra rules on the 1.8 GDS (``make bins512-power-density`` and ``make
bins512-power-full-drc``), so it lasts about twice as long as another and the pool starts it
first (``SIGNOFF_ORDER``). In run 31 it took 81 minutes: eight chains side by side in 1,062 s, the
nine sign-off runs four at a time in 3,567 s (19 to 22 minutes each, 48 minutes for 1.8), and the
two supply runs side by side in 180 s, with memory in use at 32.4 GB at its peak. ``make
bins512-power-masks`` then lists the masks of 1.8 in 12 minutes. The paragraphs below describe the
eight levels of runs 24 and 26.

``make signoff`` first builds the 1.0 floorplan, whose pins 1.2 and 1.3 copy and whose pin order
1.4 takes, the patched sources of 1.1, 1.6 and 1.7, the 1.2 synthesis, which 1.4 and 1.5 lay out
again, and the 1.4 grid, whose macro places and straps 1.5 keeps. Seven chains then build side by
side, each stage on ``TOOL_THREADS`` (3) threads: the 1.0 layout, its views, the 1.1 ECO and its
views; the 1.2 layout and its views; the 1.3 layout and its views; the 1.4 layout and its views;
the 1.5 layout, the 1.6 change on it, the views of both and the dry run of a metal-only change;
the synthesis of the 1.6 sources; and the 1.7 synthesis, layout and views. It then runs the
sign-off command and the project's scripts on the eight levels, four at a time on three cores each (``SIGNOFF_JOBS`` and
``SIGNOFF_CORES``), starting the next level as one ends, and ends with one summary line for each
step, ``make signoff: N passed, 0 open, 0 failed`` for each level, and the time of each level and
the machine's peak memory in use. The sign-off command's own reports are
``build/signoff/azimuthal_integrator/report.json``, ``..._eco``, ``..._power``, ``..._120``,
``..._compact``, ``..._spares``, ``..._metal`` and ``..._bins512``, with their logs beside them.
``SIGNOFF_RECORD=1`` writes the runs' main figures into ``runs/signoff.csv``, which sign-off
compares later runs with. The release run of 1.6 is ``signoff run
signoff/azimuthal_integrator_metal.toml --release``, after ``make signoff`` has built the layouts.
In run 24 the chains took 929 s and the seven sign-off runs 2,262 s, four at a time (17 to 21
minutes each), 54 minutes in all. The machine's memory in use peaked at 33.9 GB of its 47 GB with
four runs side by side, where six side by side (run 22) left only 4 GB free, so nothing heavy
should run beside them. Expect 50 to 60 minutes on this machine, and an hour and a half or more on
a busier or slower one. These times are those of the seven levels. With the eighth, run 26 took
65 minutes: the seven chains 1,038 s side by side, and the eight sign-off runs 2,857 s, four at a
time (20 to 25 minutes each, the first four with CI running beside them). Memory in use peaked at
37.1 GB. Expect 60 to 70 minutes on this machine. The figures of release 1.7 come from its
recorded sign-off (run 25), ``signoff run signoff/azimuthal_integrator_bins512.toml`` on the
layout of ``make bins512-layout``, which run 26 repeats.

Continuous integration
======================

``make ci`` is what continuous integration runs (``.ci/run``). It has 32 steps, and every level
keeps the sign-off command's early check in it. All 32 passed on a clean checkout with an empty home: in 18.6 minutes on
8719b43 beside a ``make signoff``, in 20.2 minutes on 82e22f2 beside the release run of 1.8
(run 29), and in 16.5 minutes on f874946 with nothing beside it, after run 31.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - What CI builds and checks
   * - 1.0
     - function checks with the planted faults, the flow to the routed layout, the equivalence of
       the placed netlist, the early check on the placed DEF, the scan shift, the lane repeats
   * - 1.1
     - function checks of the ECO sources, the ECO on the routed 1.0 layout, its equivalence and
       scan shift, the early check on its synthesized netlist
   * - 1.2 to 1.5
     - the flow through global placement with the floorplan and scan checks (and the spare check
       of 1.5), the equivalence of the placed netlist, the early check on the placed DEF
   * - 1.6
     - function checks of the 1.6 sources with the planted faults, the early check on their
       synthesized netlist
   * - 1.7 and 1.8
     - function checks with the planted faults, the flow through placement with the floorplan,
       scan and spare checks, the equivalence of the placed netlist, the early check on the
       placed DEF

Hand-off views
==============

``make views`` builds the hand-off views of release 1.6 into ``build/views`` after ``make
metal-layout`` and the views of 1.5, which those of 1.6 are compared with. ``make views-1.7``
(``make views RELEASE=1.7``) builds those of the 512-bin derivative into ``build/views-1.7`` after
``make bins512-layout``, with the same files as 1.6's but for the comparisons with an earlier
abstract and the lists of 1.6's change. ``make views`` with
``RELEASE=1.5``, ``1.4``, ``1.3``, ``1.2``, ``1.1`` or ``1.0`` builds those of an earlier release
into ``build/views-1.5`` to ``build/views-1.0``, after its layout. The views of 1.5 compare their
abstract with 1.4's, so from a clean checkout the order is ``make compact-layout views-1.4
spares-layout metal-layout views-1.5 views``, which ``make signoff`` also follows. The
integration notes describe each of them, every rule that the chip must keep, and what changed
from release to release.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - Same-bin burst run with repeat hits one to four cycles apart, bit-exact and without a
       stall
     - bench run bursts, and ``make lane-repeats`` for what each lane saw
   * - The slack of every path that the 1.6 change made, setup and hold at both corners, and
       the length, driver, slew and slack of its two long wires
     - ``make status-paths`` (``build/views/status_paths.txt``, with each path in full in
       ``status_paths_CORNER.txt.paths``)
   * - The GDS layers of 1.6 that differ from 1.5's, the masks that the chip remakes
     - ``make views`` (``build/views/gds_layers.txt``), or ``make metal-masks``
   * - Loop paths' worst setup slack at both corners, apart from the block's
     - ``make loop-slack`` (``build/views/loop_slack.txt``)
   * - SRAM read paths at both corners with the clock arrivals at both ends, and the
       endpoints near failing by class of path
     - ``make path-classes`` (``build/views/sram_reads.txt``, ``path_classes_slow.txt``,
       ``path_classes_fast.txt``)
   * - GDS, LEF with pin antenna figures, netlist without fill cells
     - ``build/views/azimuthal_integrator.{gds,lef,v}``
   * - Liberty and SPEF of the slow, typical and fast corners
     - ``build/views/azimuthal_integrator_CORNER.{lib,spef}``, and the models against the port
       budgets in ``build/views/liberty_budgets.txt``
   * - SDC of the functional and shift modes
     - ``build/views/azimuthal_integrator_{func,shift}.sdc``, from ``constraints/``
   * - Scan chain description
     - ``build/views/azimuthal_integrator_scan.json``
   * - Timing models and SPEF read under a chip top
     - ``build/views/chip_read.txt``, ``build/views/chip_spef.txt``
   * - The 1.6 abstract against the 1.5 one, and the chains traced in both
     - ``make views`` or ``make lef-compare`` (``build/views/lef_compare.txt``,
       ``build/views/scan_compare.txt``; ``make lef-compare-1.5``, ``lef-compare-1.3`` and
       ``lef-compare-1.2`` for the earlier ones)
   * - Spare cell list of 1.6: every spare with its place, island and region, the used ones
       marked with the nets on their pins, and the count left of each kind by region
     - ``make views`` (``build/views/azimuthal_integrator_spares.tsv``), or ``make
       metal-spares`` (``build/metal/spare_use.tsv`` and ``spare_use.txt``); the 1.5 list is
       ``build/views-1.5/azimuthal_integrator_spares.tsv``
   * - A metal-only change on the routed 1.5 database, and its sign-off
     - ``make metal-eco ECO_CHANGES=FILE metal-eco-signoff`` (integration notes, section
       Release 1.5); release 1.6 is ``make metal-layout`` with ``eco/status/status_metal.tcl``
   * - Where the workload's power goes
     - ``make power-breakdown POWER_RUN=build/signoff/azimuthal_integrator_metal``
   * - Where the static drop of each rail peaks, and its nearest strap
     - ``make metal-ir-worst`` (``make ir-worst POWER_RUN=...`` for another run)
   * - The ECO of release 1.1
     - ``eco/`` (RTL, bench and model patches), ``flow/eco.tcl``, ``scripts/eco_patch.py``,
       ``signoff/azimuthal_integrator_eco.toml``
   * - The power recovery of release 1.2
     - ``flow/power_settings.tcl``, the clock gate stages of ``flow/floorplan.tcl``,
       ``signoff/azimuthal_integrator_power.toml``
   * - The 120 MHz grade, release 1.3
     - ``flow/grade_settings.tcl``, ``signoff/azimuthal_integrator_120.toml`` with the
       specification's ``signoff/azimuthal_integrator_120.limits.toml``
   * - The compact derivative, release 1.4
     - ``flow/compact_settings.tcl``, ``flow/pin_order.tcl``, ``flow/straps.tcl``,
       ``signoff/azimuthal_integrator_compact.toml`` with the specification's
       ``signoff/azimuthal_integrator_compact.limits.toml``
   * - The spare cells of release 1.5
     - ``flow/spares_settings.tcl``, ``flow/spares.tcl``, ``scripts/spare_plan.py``,
       ``scripts/check_spares.py``, ``flow/metal_eco.tcl``,
       ``signoff/azimuthal_integrator_spares.toml`` with the same specification, and
       ``signoff/azimuthal_integrator_spares_dry_run.toml`` for the dry run
   * - The metal revision 1.6
     - ``eco/status/`` (RTL, bench and model patches, and the change file of the metal stage),
       ``tests/faults/status_*.patch``, ``flow/status_paths.tcl``, ``scripts/spare_use.py``,
       ``scripts/gds_layers.py``, ``signoff/azimuthal_integrator_metal.toml`` with the
       specification's ``signoff/azimuthal_integrator_compact.limits.toml``
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Reference model
     - ``model/azimuthal_model.py``
   * - Run records
     - ``runs/``

Make targets
============

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make ci``
     - the test command: the function checks of the 1.0, 1.1 and 1.6 configurations with their
       planted faults,
       the flow through placement with its kept bad inputs, the floorplan and scan check,
       equivalence of the placed netlist, early sign-off on the placed DEF, the scan shift of
       the placed netlist, the lane repeat check, the ECO on the routed 1.0 layout with its
       equivalence and scan shift, and the 1.2, 1.3 and 1.4 flows through placement with their
       floorplan and scan check, the equivalence of their placed netlists and their early checks,
       the 1.4 global-route probe and kept flow faults, the 1.5 flow through placement with
       its spare check, and the four steps of release 1.7 (section Release 1.7)
   * - ``make synth``
     - ``build/synth/azimuthal_integrator.v`` and the cell count per unit
   * - ``make place``
     - floorplan, power grid, scan and placement in ``build/layout``
   * - ``make picture``
     - ``build/layout/placed.png``
   * - ``make check-floorplan``
     - the floorplan and scan targets, after the checker has failed on a kept bad layout
   * - ``make equiv``
     - the placed netlist proved equal to the RTL
   * - ``make layout``
     - clock trees, routing and GDS of release 1.0 in ``build/layout``, with ``final.png``
   * - ``make eco-source``, ``make eco-synth``
     - the sources of release 1.1 in ``build/eco/source`` (``rtl/`` and the rest with the patches
       of ``eco/`` applied, the cases written by the patched model), and their synthesis
   * - ``make eco``
     - the ECO on the routed 1.0 layout, its GDS and picture in ``build/eco/layout``
   * - ``make eco-equiv``, ``make eco-scan-shift``, ``make eco-four-state``
     - the routed ECO netlist proved equal to the patched RTL, the scan shift through its
       chains, and the four-state simulation of the patched RTL
   * - ``make power-synth``, ``make power-place``, ``make power-layout``
     - release 1.2: synthesis with clock gating in ``build/power/synth``, and its floorplan,
       grid, scan, placement, clock trees, routing, GDS and picture in ``build/power/layout``
   * - ``make power-ci-flow``, ``make power-equiv``, ``make power-early``
     - the 1.2 flow through placement with the floorplan and scan check (frozen core, every
       clock gate on ``scan_en``) and the floorplan stage's kept faults (a gate's test enable on
       a logic net, a pin that the netlist lacks), its placed netlist proved equal to the 1.1
       RTL (``power-equiv-final`` for the routed one), and its early check
   * - ``make power-scan-shift``, ``make power-four-state``
     - the scan shift through the routed 1.2 netlist's chains, after it has failed on a copy
       with one inferred gate's test enable tied low, and the four-state simulation of the
       1.1 RTL
   * - ``make grade-synth``, ``make grade-place``, ``make grade-layout``
     - release 1.3: synthesis at 8.3333 ns with the clock gating of 1.2 in ``build/grade/synth``,
       and its floorplan, grid, scan, placement, clock trees, routing, GDS and picture in
       ``build/grade/layout``
   * - ``make grade-ci-flow``, ``make grade-equiv``, ``make grade-early``
     - the 1.3 flow through placement with the floorplan and scan check, its placed netlist
       proved equal to the 1.1 RTL (``grade-equiv-final`` for the routed one), and its early
       check
   * - ``make grade-scan-shift``, ``make grade-four-state``
     - the scan shift through the routed 1.3 netlist's chains, after it has failed on a copy
       with one inferred gate's test enable tied low, and the four-state simulation of its RTL
   * - ``make compact-place``, ``make compact-layout``
     - release 1.4: the pin order found in the 1.0 floorplan (``build/compact/pin_order.tsv``),
       and the floorplan, grid, scan, placement, global-route probe, clock trees, routing, GDS
       and pictures in ``build/compact/layout``, from the 1.2 synthesis
   * - ``make compact-ci-flow``, ``make compact-equiv``, ``make compact-early``
     - the 1.4 flow through placement and the probe with the floorplan and scan check (fixed
       core and 65%), the kept faults of the pin order, pin span and strap stages
       (``compact-flow-faults``), its placed netlist proved equal to the 1.1 RTL
       (``compact-equiv-final`` for the routed one), and its early check
   * - ``make compact-scan-shift``, ``make compact-four-state``, ``make compact-ir-worst``
     - the scan shift through the routed 1.4 netlist's chains after it has failed on a copy with
       one inferred gate's test enable tied low, the four-state simulation of its RTL, and the
       worst drop of each rail of its sign-off run with its nearest strap
   * - ``make spares-place``, ``make spares-layout``
     - release 1.5: the 1.4 floorplan and grid with the spare islands placed after global
       placement (``spare_plan.tsv``), scan, placement, probe, clock trees, routing, GDS and
       pictures in ``build/spares/layout``, from the 1.2 synthesis
   * - ``make spares-ci-flow``, ``make spares-equiv``, ``make spares-early``
     - the 1.5 flow through placement and the probe with the floorplan and scan check (the 1.4
       macros and straps, after the check has failed on a copy with one macro and one strap
       moved) and the spare check of the placed layout, its placed netlist proved equal to the
       1.1 RTL (``spares-equiv-final`` for the routed one), and its early check
   * - ``make spares-check``
     - the routed 1.5 layout held to its spare plan after the check has failed on a copy with
       one tie cut, the spare cell list (``build/spares/spare_cells.tsv``) and the check's
       figures (``build/spares/spare_check.txt``)
   * - ``make spares-scan-shift``, ``make spares-four-state``, ``make spares-ir-worst``
     - the scan shift through the routed 1.5 netlist's chains after it has failed on a copy with
       one inferred gate's test enable tied low, the four-state simulation of its RTL, and the
       worst drop of each rail of its sign-off run
   * - ``make metal-eco``, ``make metal-eco-signoff``
     - a metal-only change on a copy of the routed 1.5 database (``ECO_CHANGES=FILE``, or the dry
       run), in ``build/spares/metal_eco``, and sign-off's frozen and equivalence checks on it
   * - ``make metal-source``, ``make metal-synth``
     - the sources of release 1.6 in ``build/metal/source`` (the patches of ``eco/`` and then
       those of ``eco/status/`` applied, the cases written by the patched model), and their
       synthesis with the settings of 1.2, which the routed netlist is proved against
   * - ``make metal-layout``
     - release 1.6: the change of ``eco/status/status_metal.tcl`` on a copy of the routed 1.5
       database, its metal-only route, fill and GDS in ``build/metal/layout``
   * - ``make status-paths``, ``make metal-spares``, ``make metal-masks``, ``make metal-picture``
     - the slack of the new paths and long wires of 1.6 after the script has failed on the 1.5
       layout, the spare list with the used spares and the counts left after it has failed on a
       copy with one used input cut, the GDS layers that differ from 1.5 with every base layer
       held after the comparison has failed on a copy with an Activ square added, and the
       picture of the change
   * - ``make metal-scan-shift``, ``make metal-four-state``, ``make metal-equiv-final``,
       ``make metal-ir-worst``
     - the scan shift through the routed 1.6 netlist's chains, the four-state simulation of its
       sources, its routed netlist proved equal to them after the proof has failed on a copy with
       one multiplexer's inputs swapped, and the worst drop of each rail of its sign-off run
   * - ``make probe``
     - the global route of a placed layout before any tree, with overflow, usage by layer, cell
       density by channel and setup slack (``placed_route.txt``)
   * - ``make lef-compare``
     - the 1.6 abstract against the 1.5 one (``lef-compare-1.5``: 1.5 against 1.4,
       ``lef-compare-1.3``: 1.3 against 1.2,
       ``lef-compare-1.2``: 1.2 against 1.1), after the comparison has failed on a moved pin
   * - ``make views``
     - after ``make metal-layout views-1.5``, every hand-off view of release 1.6 in
       ``build/views`` (see Hand-off views), each check of a view after it has failed once on its
       kept bad input; ``RELEASE=1.5`` to ``1.0`` (or ``make views-1.5`` and the like) for those
       of the earlier releases, and ``RELEASE=1.7`` (``make views-1.7``) for the 512-bin
       derivative's
   * - ``make signoff``
     - the nine levels from a clean checkout: layouts, views, the whole sign-off run of each,
       the loop slack, scan shift and four-state scripts on each, the equivalence of the 1.1 to
       1.6 netlists, the SRAM read and path class reports of 1.3 to 1.6, the drop reports of 1.4
       to 1.6, the LEF comparisons, the spare check, the dry run of a metal-only change, the
       status paths, spare list and mask list of 1.6, the scripts of 1.7 and 1.8, the density
       rules and the whole DRC deck on the 1.8 GDS, the supply figures of 1.6 and 1.8, and a
       summary of each
   * - ``make loop-slack``
     - the accumulate loops' worst setup slack at the slow and fast corners
   * - ``make path-classes``
     - the endpoints within 0.3 ns of failing by class of path and the worst read path of each
       SRAM with its clock arrivals, at both corners, after the SRAM report has failed on a copy
       with one macro's outputs cut
   * - ``make power-breakdown``
     - the power of a sign-off run by cell group, unit, flip-flop loading and clock tree level,
       in ``power_breakdown.txt`` of the run (``POWER_RUN``, the 1.1 run unless set; run 19 was
       read with ``POWER_RUN=build/signoff/azimuthal_integrator_compact``), after the script has
       failed on its kept bad inputs
   * - ``make lane-repeats``
     - the bursts run with a monitor in each lane, and the same-bin repeats that each lane saw
   * - ``make scan-shift``, ``make four-state``
     - the scan shift simulation of the placed netlist, and the four-state simulation of the RTL
   * - ``make function``, ``make function-eco``, ``make function-metal``, ``make early``
     - the sign-off command's function checks with the planted faults for 1.0, for the ECO and
       for the 1.6 sources, and its early check on the placed layout
   * - ``make bins512-source``, ``make bins512-synth``, ``make bins512-layout``,
       ``make bins512-trials``
     - release 1.7: its sources, synthesis, layout and the three macro arrangements (section
       Release 1.7)
   * - ``make function-bins512``, ``make bins512-ci-flow``, ``make bins512-equiv``,
       ``make bins512-early``
     - the CI steps of release 1.7: function checks with its planted faults, the flow through
       placement with the floorplan, scan and spare checks, equivalence of the placed netlist and
       the early check
   * - ``make bins512-power-source``, ``make bins512-power-layout``,
       ``make function-bins512-power``, ``make bins512-power-ci-flow``,
       ``make bins512-power-equiv``, ``make bins512-power-early``
     - release 1.8: its sources, layout and CI steps (section Release 1.8)
   * - ``make bins512-power-density``, ``make bins512-power-full-drc``
     - the kit's density rules and its whole DRC deck with the extra rules on the 1.8 GDS, part
       of the 1.8 level of ``make signoff``
   * - ``make supply-1.6``, ``make supply-1.8``, ``make supply-windows``,
       ``make sram-power``
     - the supply figures, their windows, and the memory access power of a sign-off run with
       each macro's ``power.macro_mw``
   * - ``make eco-early``, ``make metal-early``
     - the early check of 1.1 and 1.6 on their synthesized netlists
   * - ``python3 model/make_cases.py``
     - the testbench's inputs and expected outputs in ``tests/cases``

Repository
==========

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of release 1.0, one module a file
   * - ``eco/``
     - the RTL, testbench and model patches of release 1.1, and in ``eco/status/`` those of
       release 1.6 with the change file of its metal stage
   * - ``bins512/``
     - the RTL, model and testbench patches of release 1.7, and in ``bins512/files/`` its new
       SRAM wrappers
   * - ``tb/``
     - the self-checking testbench (locked by the specification since release 1.2)
   * - ``model/``
     - the bit-exact reference model and the case generator
   * - ``tests/cases/``
     - generated test inputs and expected outputs, and the kept bad inputs of the checks; those
       of release 1.7 in ``tests/cases/bins512/``
   * - ``tests/faults/``
     - the planted design faults that sign-off's faults check must see caught, those of the
       frame number in the ECO's patched copy, those of the status in 1.6's and those of the
       512-bin derivative (``bins512_*``) in 1.7's
   * - ``constraints/``
     - SDC for the functional and scan-shift modes
   * - ``flow/``
     - floorplan, pin order, power grid and strap plan, scan, placement, global-route probe,
       clock tree, routing, ECO, GDS and view stages, the report of paths by class, and the
       settings of releases 1.2 to 1.5 and 1.7
   * - ``scripts/``
     - the floorplan and scan check, the timing models' check against the port budgets, the
       ECO's source copy and netlist change, the power breakdown, the drop report, the LEF
       comparison, the spare checks, the mask comparison and the drivers of ``make signoff``
   * - ``signoff/``
     - the specification's limits at 103 and 120 MHz and of the compact derivative, the sign-off
       configurations of 1.0, of the ECO and of 1.2 to 1.8, the dry run's, the limits of the 512-bin
       derivative, the configurations that run the kit's whole DRC deck and its density rules, and
       the open items with their figures (``pending``)
   * - ``doc/``
     - specification, interface, review table, integration notes, release history and build notes
   * - ``runs/``
     - the run table and a record of each run that decided something
   * - ``tools/``
     - synthesis script, make include, tool versions and log excerpts
