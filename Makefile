# release 1.1 is an ECO on the routed 1.0 layout, and its source and test changes are patches that
# apply to a copy of the sources
ECO_SOURCE := build/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LAYOUT := build/eco/layout
ECO_CONFIG := signoff/azimuthal_integrator_eco.toml
# release 1.6 is a metal-only change of the routed 1.5 database (STATUS at 0x18, revision 0x02 of
# ID), whose source and test changes are patches that apply after those of 1.1
METAL := build/metal
METAL_SOURCE := $(METAL)/source
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/status/*.patch))
# release 1.7, the 512-bin derivative, whose sources are a copy of 1.6's with its own files and
# patches from bins512/
BINS512 := build/bins512
BINS512_SOURCE := $(BINS512)/source
# release 1.8 is the derivative recovered for power, whose patches from bins512_power/ apply after
# those of 1.7
BINS512_POWER := build/bins512_power
BINS512_POWER_SOURCE := $(BINS512_POWER)/source
# release 1.3, the 120 MHz grade, implements the sources of 1.1 and 1.2 at a shorter core period
# The functional constraints take the grade's period from CORE_CLK_PERIOD_NS, which only the 1.3
# synthesis, layout settings, views and sign-off set. A value left in the shell must not reach
# the other releases.
GRADE_SOURCE := $(ECO_SOURCE)
GRADE_PERIOD := 8.3333
unexport CORE_CLK_PERIOD_NS

include tools/tools.mk

BASE_LAYOUT := build/layout
LAYOUT ?= $(BASE_LAYOUT)
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: floorplan pdn place probe cts route gds layout picture check-floorplan ci-flow flow-faults FORCE

floorplan: $(LAYOUT)/floorplan.odb
pdn: $(LAYOUT)/pdn.odb
place: $(LAYOUT)/placed.odb
cts: $(LAYOUT)/cts.odb
route: $(LAYOUT)/final.odb
gds: $(LAYOUT)/final.gds
layout: $(LAYOUT)/final.gds $(LAYOUT)/final.png
picture: $(LAYOUT)/placed.png

# global route of the placed layout before any tree, with the density of each channel, by which a
# floorplan is judged
probe: $(LAYOUT)/placed_route.txt

$(LAYOUT)/placed_route.txt: flow/setup.tcl flow/placed_route.tcl $(LAYOUT)/place.inputs | $(LAYOUT)/placed.odb
	$(call run_stage,placed_route)
	@cat $@

# synthesis through global placement, the floorplan and scan check, and the kept faults
ci-flow: place check-floorplan flow-faults

# stages rerun when the content of their inputs changes, not their dates: a stage's input list is
# hashed on every call and rewritten only when the hashes differ, and each list holds the one of
# the stage before it
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@start=$$(date +%s); \
	LAYOUT_DIR=$(LAYOUT) NETLIST=$(SYNTH_NETLIST) FLOW_SETTINGS=$(FLOW_SETTINGS) \
		$(PNR) flow/$(1).tcl > $(LAYOUT)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

$(LAYOUT)/floorplan.inputs: flow/setup.tcl flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS) $(SYNTH_NETLIST) $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(LAYOUT)/floorplan.odb $(LAYOUT)/floorplan.def &: $(LAYOUT)/floorplan.inputs
	$(call run_stage,floorplan)
	@grep -E '^(outline|scan replacement|macro)' $(LAYOUT)/floorplan.log

$(LAYOUT)/pdn.inputs: flow/setup.tcl flow/pdn.tcl $(LAYOUT)/floorplan.inputs FORCE | $(LAYOUT)/floorplan.odb
	$(hash_inputs)

$(LAYOUT)/pdn.odb $(LAYOUT)/pdn.def &: $(LAYOUT)/pdn.inputs
	$(call run_stage,pdn)

$(LAYOUT)/place.inputs: flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINTS) $(PLACE_INPUTS) \
		$(LAYOUT)/pdn.inputs FORCE | $(LAYOUT)/pdn.odb
	$(hash_inputs)

PLACED := $(addprefix $(LAYOUT)/,placed.odb placed.def placed.v placed_summary.txt placed_timing.txt scan_chains.txt)
$(PLACED) &: $(LAYOUT)/place.inputs
	$(call run_stage,place)
	@grep -E '^scan chains' $(LAYOUT)/place.log
	@cat $(LAYOUT)/placed_summary.txt

# the layout tool's own additions, which every stage reads where they exist
HOOKS := $(wildcard tools/pnr_hooks.tcl)

$(LAYOUT)/cts.inputs: flow/setup.tcl flow/clocks.tcl flow/cts.tcl $(HOOKS) $(CONSTRAINTS) \
		$(LAYOUT)/place.inputs FORCE | $(LAYOUT)/placed.odb
	$(hash_inputs)

CTS := $(addprefix $(LAYOUT)/,cts.odb cts.def cts_summary.txt cts_clocks.txt cts_timing.txt cts_tree.txt)
$(CTS) &: $(LAYOUT)/cts.inputs
	$(call run_stage,cts)
	@grep -E '^register tree' $(LAYOUT)/cts.log
	@cat $(LAYOUT)/cts_summary.txt

$(LAYOUT)/route.inputs: flow/setup.tcl flow/clocks.tcl flow/route.tcl $(HOOKS) $(CONSTRAINTS) \
		$(LAYOUT)/cts.inputs FORCE | $(LAYOUT)/cts.odb
	$(hash_inputs)

ROUTED := $(addprefix $(LAYOUT)/,final.odb final.def final.v final_summary.txt final_timing.txt final_clocks.txt)
$(ROUTED) &: $(LAYOUT)/route.inputs
	$(call run_stage,route)
	@grep -E '^(global route|register tree|antenna repair|detailed route)' $(LAYOUT)/route.log
	@cat $(LAYOUT)/final_summary.txt

# options of the fill step that a release sets, kept in a file so that a change rebuilds the GDS
FILL_OPTIONS ?=

$(LAYOUT)/fill_options.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(FILL_OPTIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT)/gds.inputs: flow/gds.py flow/fill.py $(LAYOUT)/fill_options.txt $(LAYOUT)/route.inputs FORCE | $(LAYOUT)/final.def
	$(hash_inputs)

# the merged layout of a layout folder, then the filler shapes in its top cell
define merge_gds
	@start=$$(date +%s); \
	python3 flow/gds.py --def $(1)/final.def --out $(1)/merged.gds > $(1)/gds.log 2>&1 \
		|| { tail -n 20 $(1)/gds.log; rm -f $@; exit 1; }; \
	python3 flow/fill.py --gds $(1)/merged.gds --out $@ $(2) > $(1)/fill.log 2>&1 \
		|| { tail -n 20 $(1)/fill.log; rm -f $@; exit 1; }; \
	echo "gds of $(1): $$(( $$(date +%s) - start )) s"
	@grep -E '^gds' $(1)/gds.log
	@grep -E '^fill' $(1)/fill.log
endef

$(LAYOUT)/final.gds: $(LAYOUT)/gds.inputs
	$(call merge_gds,$(LAYOUT),$(FILL_OPTIONS))

$(LAYOUT)/%.png: flow/picture.tcl $(LAYOUT)/%.def
	LAYOUT_DIR=$(LAYOUT) STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(LAYOUT)/picture_$*.log 2>&1 \
		|| { tail -n 20 $(LAYOUT)/picture_$*.log; exit 1; }
	@test -s $@

# the checker must still find the faults of the kept bad layouts before it judges the real one
# (floorplan_gate_faults.def is floorplan_faults.def with a clock gate whose test enable is tied low,
# and floorplan_lockup_fault.def has a chain from a reset synchronizer's first stage to a lockup latch)
# A later release keeps the frozen core of FROZEN_OUTLINE in place of the utilization target.
# A release that keeps an earlier one's macro places and straps names that release's grid DEF in
# FLOORPLAN_REFERENCE, and the check must first fail on a copy of it with one macro and one strap
# moved.
FROZEN_OUTLINE ?=
TARGET_UTILIZATION ?=
FLOORPLAN_REFERENCE ?=
FROZEN_OUTLINE_OPTION = $(if $(FROZEN_OUTLINE),--outline $(FROZEN_OUTLINE)) \
	$(if $(TARGET_UTILIZATION),--utilization $(TARGET_UTILIZATION)) \
	$(if $(FLOORPLAN_REFERENCE),--reference $(FLOORPLAN_REFERENCE))
# The kept faulty floorplans are drawn with the 1,024-word memories, which the check reads whatever
# memories the layout has.
check-floorplan: $(LAYOUT)/placed.def $(LAYOUT)/floorplan.def $(FLOORPLAN_REFERENCE)
	@if MACRO_MASTERS= python3 scripts/check_floorplan.py --def tests/cases/floorplan_faults.def \
		--floorplan tests/cases/floorplan_faults.def --settings tests/cases/floorplan_faults.tcl $(FROZEN_OUTLINE_OPTION) \
		> $(LAYOUT)/check_floorplan_faults.log 2>&1; then \
		echo "check_floorplan.py passed tests/cases/floorplan_faults.def"; exit 1; fi
	@grep -q 'placed E, not R0 or MX' $(LAYOUT)/check_floorplan_faults.log
	@grep -q 'pins are not on the west edge' $(LAYOUT)/check_floorplan_faults.log
	$(if $(FROZEN_OUTLINE),@grep -q 'is not the frozen' $(LAYOUT)/check_floorplan_faults.log)
	$(if $(TARGET_UTILIZATION),@grep -q 'starting utilization .* is not $(TARGET_UTILIZATION)' $(LAYOUT)/check_floorplan_faults.log)
	@if MACRO_MASTERS= python3 scripts/check_floorplan.py --def tests/cases/floorplan_gate_faults.def \
		--floorplan tests/cases/floorplan_gate_faults.def --settings tests/cases/floorplan_faults.tcl \
		> $(LAYOUT)/check_floorplan_gate_faults.log 2>&1; then \
		echo "check_floorplan.py passed tests/cases/floorplan_gate_faults.def"; exit 1; fi
	@grep -q '1 clock gates do not take scan_en' $(LAYOUT)/check_floorplan_gate_faults.log
	@if MACRO_MASTERS= python3 scripts/check_floorplan.py --def tests/cases/floorplan_lockup_fault.def \
		--floorplan tests/cases/floorplan_lockup_fault.def --settings tests/cases/floorplan_faults.tcl \
		> $(LAYOUT)/check_floorplan_lockup_faults.log 2>&1; then \
		echo "check_floorplan.py passed tests/cases/floorplan_lockup_fault.def"; exit 1; fi
	@grep -q 'passes from the reset synchronizer stage u_reg_reset.stage_n to the lockup latch' \
		$(LAYOUT)/check_floorplan_lockup_faults.log
	$(if $(FLOORPLAN_REFERENCE),@sed -f tests/cases/reference_moved.sed $(FLOORPLAN_REFERENCE) > $(LAYOUT)/reference_moved.def)
	$(if $(FLOORPLAN_REFERENCE),@if python3 scripts/check_floorplan.py --def $(LAYOUT)/placed.def --floorplan $(LAYOUT)/floorplan.def \
		$(FROZEN_OUTLINE_OPTION:$(FLOORPLAN_REFERENCE)=$(LAYOUT)/reference_moved.def) > $(LAYOUT)/check_floorplan_reference.log 2>&1; then \
		echo "check_floorplan.py passed $(LAYOUT)/reference_moved.def"; exit 1; fi)
	$(if $(FLOORPLAN_REFERENCE),@grep -q 'u_signal_sram.u_macro is .* not at the reference' $(LAYOUT)/check_floorplan_reference.log)
	$(if $(FLOORPLAN_REFERENCE),@grep -q 'strap VDD .* is not in the reference' $(LAYOUT)/check_floorplan_reference.log)
	python3 scripts/check_floorplan.py --def $(LAYOUT)/placed.def --floorplan $(LAYOUT)/floorplan.def $(FROZEN_OUTLINE_OPTION)

# each kept fault must stop the flow before global placement, with its own message
LAYOUT_FAULTS := rotated:turned overlap:overlaps supply:unconnected
CONSTRAINT_FAULTS := unmatched_constraint:raised unconstrained_endpoint:check_setup

flow-faults: $(LAYOUT)/pdn.odb | $(LAYOUT)/placed.odb
	@for case in $(LAYOUT_FAULTS); do \
		fault=$${case%%:*}; folder=$(LAYOUT)/faults/$$fault; mkdir -p $$folder; \
		SOURCE_DB=$(LAYOUT)/pdn.odb FAULT=$$fault LAYOUT_DIR=$$folder $(PNR) tests/cases/layout_faults.tcl \
			> $$folder/fault.log 2>&1 || { tail -n 5 $$folder/fault.log; exit 1; }; \
		if LAYOUT_DIR=$$folder $(PNR) flow/place.tcl > $$folder/place.log 2>&1; then \
			echo "placement went on with the $$fault fault"; exit 1; fi; \
		grep -H "FLOW FAILED.*$${case#*:}" $$folder/place.log || { tail -n 5 $$folder/place.log; exit 1; }; \
	done
	@for case in $(CONSTRAINT_FAULTS); do \
		fault=$${case%%:*}; folder=$(LAYOUT)/faults/$$fault; mkdir -p $$folder; cp $(LAYOUT)/pdn.odb $$folder/; \
		if CONSTRAINTS=tests/cases/$$fault.sdc LAYOUT_DIR=$$folder $(PNR) flow/place.tcl > $$folder/place.log 2>&1; then \
			echo "placement went on with tests/cases/$$fault.sdc"; exit 1; fi; \
		grep -H "FLOW FAILED.*$${case#*:}" $$folder/place.log || { tail -n 5 $$folder/place.log; exit 1; }; \
	done

# sign-off checks run while working; each run gets its own folder, since a run empties it
SIGNOFF_CONFIG := signoff/azimuthal_integrator.toml

.PHONY: function function-eco function-metal early ci
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

function-eco: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function_eco

function-metal: $(METAL_SOURCE)/design.json
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function_metal

early: $(LAYOUT)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/placed.def --out build/signoff/early

# continuous integration: every step runs, and the summary counts the steps that failed
# The function checks of the three sources come first: 1.0's, the 1.1 ECO's and the 1.6 metal
# change's. The 1.0 layout is then routed so that the ECO stage runs on it, and its netlist is
# proved equal to the patched RTL and shifted through its chains. Releases 1.2, 1.3, 1.4 and 1.5
# each run through global placement with their floorplan and scan check, the equivalence of their
# placed netlist and their early check, and 1.5 with its spare check. The 512-bin derivative's
# function checks, its flow through global placement with its floorplan, scan and spare checks,
# its equivalence and its early check come last. The whole sign-off of the eight levels (make
# signoff) runs before each release, outside CI.
CI_STEPS := function function-eco function-metal ci-flow equiv early scan-shift lane-repeats eco-equiv eco-scan-shift eco-early \
	power-ci-flow power-equiv power-early grade-ci-flow grade-equiv grade-early \
	compact-ci-flow compact-equiv compact-early spares-ci-flow spares-equiv spares-early metal-early \
	function-bins512 bins512-ci-flow bins512-equiv bins512-early \
	function-bins512-power bins512-power-ci-flow bins512-power-equiv bins512-power-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# scan shift through every chain of a stitched netlist, the placed one unless NETLIST names another
NETLIST ?= $(LAYOUT)/placed.v

.PHONY: scan-shift scan-shift-final
scan-shift: $(NETLIST)
	python3 tools/scan_shift.py --netlist $(NETLIST) --chains $(LAYOUT)/scan_chains.txt

# the same on the routed netlist, which sign-off judges
scan-shift-final: $(LAYOUT)/final.v
	python3 tools/scan_shift.py --netlist $(LAYOUT)/final.v --chains $(LAYOUT)/scan_chains.txt

# hand-off views of the routed block, each timing view from a session that loads its corner alone
# They are those of release 1.5 unless RELEASE=1.4, 1.3, 1.2, 1.1 or 1.0 asks for an earlier
# layout's. The views of 1.3 read the functional constraints at the grade's core period.
RELEASE ?= 1.6
ifeq ($(RELEASE),1.0)
VIEWS_LAYOUT := $(BASE_LAYOUT)
VIEWS_CONFIG := $(SIGNOFF_CONFIG)
VIEWS := build/views-1.0
else ifeq ($(RELEASE),1.1)
VIEWS_LAYOUT := $(ECO_LAYOUT)
VIEWS_CONFIG := $(ECO_CONFIG)
VIEWS := build/views-1.1
else ifeq ($(RELEASE),1.2)
VIEWS_LAYOUT := build/power/layout
VIEWS_CONFIG := signoff/azimuthal_integrator_power.toml
VIEWS := build/views-1.2
else ifeq ($(RELEASE),1.3)
VIEWS_LAYOUT := build/grade/layout
VIEWS_CONFIG := signoff/azimuthal_integrator_120.toml
VIEWS := build/views-1.3
VIEWS_PERIOD := CORE_CLK_PERIOD_NS=$(GRADE_PERIOD)
else ifeq ($(RELEASE),1.4)
VIEWS_LAYOUT := build/compact/layout
VIEWS_CONFIG := signoff/azimuthal_integrator_compact.toml
VIEWS := build/views-1.4
else ifeq ($(RELEASE),1.5)
VIEWS_LAYOUT := build/spares/layout
VIEWS_CONFIG := signoff/azimuthal_integrator_spares.toml
VIEWS := build/views-1.5
else ifeq ($(RELEASE),1.6)
VIEWS_LAYOUT := build/metal/layout
VIEWS_CONFIG := signoff/azimuthal_integrator_metal.toml
VIEWS := build/views
else ifeq ($(RELEASE),1.7)
VIEWS_LAYOUT := build/bins512/layout
VIEWS_CONFIG := signoff/azimuthal_integrator_bins512.toml
VIEWS := build/views-1.7
export MACRO_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
else ifeq ($(RELEASE),1.8)
VIEWS_LAYOUT := build/bins512_power/layout
VIEWS_CONFIG := signoff/azimuthal_integrator_bins512_power.toml
VIEWS := build/views-1.8
export MACRO_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
else
$(error RELEASE is $(RELEASE); the releases are 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6, 1.7 and 1.8)
endif
export VIEWS
VIEWS_DB ?= $(VIEWS_LAYOUT)/final.odb
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS)/azimuthal_integrator_$(corner),.lib .spef))
VIEW_SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/azimuthal_integrator_shift_$(corner).lib)
VIEW_LAYOUT := $(addprefix $(VIEWS)/azimuthal_integrator,.lef .v)

.PHONY: views loop-slack signoff
views: $(VIEW_LAYOUT) $(VIEW_TIMING) $(VIEW_SHIFT_MODELS) $(VIEWS)/liberty_budgets.txt $(VIEWS)/azimuthal_integrator.gds

# a view of the routed layout, in the functional mode unless a second argument names the mode
define run_view
	@mkdir -p $(VIEWS)/logs
	@start=$$(date +%s); \
	VIEW=$(1) MODE=$(or $(2),func) VIEWS_DB=$(VIEWS_DB) $(VIEWS_PERIOD) $(PNR) flow/views.tcl \
		> $(VIEWS)/logs/$(if $(2),$(2)_)$(1).log 2>&1 || { tail -n 20 $(VIEWS)/logs/$(if $(2),$(2)_)$(1).log; exit 1; }; \
	echo "views $(if $(2),$(2) )$(1): $$(( $$(date +%s) - start )) s"
endef

$(VIEWS)/views.inputs: flow/views.tcl $(HOOKS) $(CONSTRAINTS) $(VIEWS_DB) FORCE
	$(hash_inputs)

$(VIEW_LAYOUT) &: $(VIEWS)/views.inputs
	$(call run_view,abstract)

# Parasitics are extracted by OpenROAD from the routed DEF, with the rules, the LEF and the corner
# scales that sign-off uses, so that the hand-off SPEF equals sign-off's own.
VIEWS_DEF ?= $(VIEWS_LAYOUT)/final.def
OPENROAD := openroad -exit -no_init -no_splash -threads 1

$(VIEWS)/parasitics.inputs: flow/extract.tcl flow/routed_def.tcl $(VIEWS_DEF) FORCE
	$(hash_inputs)

$(VIEWS)/azimuthal_integrator_%.spef: $(VIEWS)/parasitics.inputs
	@mkdir -p $(VIEWS)/logs
	@CORNER=$* VIEWS_DEF=$(VIEWS_DEF) $(OPENROAD) flow/extract.tcl > $(VIEWS)/logs/extract_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS)/logs/extract_$*.log; exit 1; }
	@grep -E '^$*: ' $(VIEWS)/logs/extract_$*.log

$(VIEWS)/azimuthal_integrator_%.lib: $(VIEWS)/views.inputs $(VIEWS)/azimuthal_integrator_%.spef
	$(call run_view,$(firstword $(subst _, ,$*)))
	@grep -E '^$*: ' $(VIEWS)/logs/$(firstword $(subst _, ,$*)).log

# the timing models of the shift mode, which a chip times its scan shift with
$(VIEWS)/azimuthal_integrator_shift_%.lib: $(VIEWS)/views.inputs $(VIEWS)/azimuthal_integrator_%.spef
	$(call run_view,$(firstword $(subst _, ,$*)),shift)
	@grep -E '^shift $*: ' $(VIEWS)/logs/shift_$(firstword $(subst _, ,$*)).log

# The timing models of both modes against the port budgets and against the routed timing of each
# port, after the check has failed on the kept bad models and on a copy of the slow model with one
# arc made kinder than the block. Port timing runs in sign-off's timer for the reason given in
# flow/port_timing.tcl. The cell libraries hold the port driver of the budgets.
VIEW_PORTS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ports_$(corner).tsv $(VIEWS)/ports_shift_$(corner).tsv)
VIEW_CELLS = $(foreach corner,$(VIEW_CORNERS),--cells $(corner) $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib)
LIBERTY_FAULTS := liberty_missing_arc:'s_pix_tvalid has no hold arc' liberty_unparsed_line:'unparsed line: area'
LIBERTY_MODEL_FAULTS := liberty_kind_arc:'s_pix_tvalid setup: .* kinder than the routed block'

$(VIEWS)/ports_%.tsv: flow/port_timing.tcl $(CONSTRAINTS) $(VIEWS)/parasitics.inputs $(VIEWS)/azimuthal_integrator_%.spef
	@CORNER=$* VIEWS_DEF=$(VIEWS_DEF) $(VIEWS_PERIOD) $(OPENROAD) flow/port_timing.tcl > $(VIEWS)/logs/ports_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS)/logs/ports_$*.log; exit 1; }

$(VIEWS)/ports_shift_%.tsv: flow/port_timing.tcl $(CONSTRAINTS) $(VIEWS)/parasitics.inputs $(VIEWS)/azimuthal_integrator_%.spef
	@MODE=shift CORNER=$* VIEWS_DEF=$(VIEWS_DEF) $(OPENROAD) flow/port_timing.tcl > $(VIEWS)/logs/ports_shift_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS)/logs/ports_shift_$*.log; exit 1; }

$(VIEWS)/liberty_budgets.txt: scripts/liberty_budgets.py $(wildcard signoff/*.toml) $(CONSTRAINTS) \
		$(filter %.lib,$(VIEW_TIMING)) $(VIEW_SHIFT_MODELS) $(VIEW_PORTS) $(wildcard tests/cases/liberty_*)
	@mkdir -p $(VIEWS)/logs $(VIEWS)/faults
	@for case in $(LIBERTY_FAULTS); do \
		fault=$${case%%:*}; \
		if python3 scripts/liberty_budgets.py --corner func slow_1p08V_125C tests/cases/$$fault.lib tests/cases/liberty_ports.tsv \
			$(VIEW_CELLS) > $(VIEWS)/logs/$$fault.log 2>&1; then echo "liberty_budgets.py passed tests/cases/$$fault.lib"; exit 1; fi; \
		grep -H "$${case#*:}" $(VIEWS)/logs/$$fault.log || { tail -n 5 $(VIEWS)/logs/$$fault.log; exit 1; }; \
	done
	@for case in $(LIBERTY_MODEL_FAULTS); do \
		fault=$${case%%:*}; \
		awk -f tests/cases/$$fault.awk $(VIEWS)/azimuthal_integrator_slow_1p08V_125C.lib > $(VIEWS)/faults/$$fault.lib || exit 1; \
		if python3 scripts/liberty_budgets.py --config $(VIEWS_CONFIG) --corner func slow_1p08V_125C $(VIEWS)/faults/$$fault.lib \
			$(VIEWS)/ports_slow_1p08V_125C.tsv $(VIEW_CELLS) > $(VIEWS)/logs/$$fault.log 2>&1; then \
			echo "liberty_budgets.py passed $(VIEWS)/faults/$$fault.lib"; exit 1; fi; \
		grep -H -m 1 "$${case#*:}" $(VIEWS)/logs/$$fault.log || { tail -n 5 $(VIEWS)/logs/$$fault.log; exit 1; }; \
	done
	@python3 scripts/liberty_budgets.py --config $(VIEWS_CONFIG) $(VIEW_CELLS) \
		$(foreach corner,$(VIEW_CORNERS),--corner func $(corner) $(VIEWS)/azimuthal_integrator_$(corner).lib $(VIEWS)/ports_$(corner).tsv) \
		$(foreach corner,$(VIEW_CORNERS),--corner shift $(corner) $(VIEWS)/azimuthal_integrator_shift_$(corner).lib $(VIEWS)/ports_shift_$(corner).tsv) \
		--out $@.new > $(VIEWS)/logs/liberty_budgets.log 2>&1 || { rm -f $@.new; tail -n 30 $(VIEWS)/logs/liberty_budgets.log; exit 1; }
	@mv $@.new $@
	@grep -A 40 '^largest difference where the model is kinder' $@

$(VIEWS)/azimuthal_integrator.gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# constraints of both modes, written from the routed layout as sign-off reads them, each read back
# in a session of its own
VIEW_CONSTRAINTS := $(VIEWS)/azimuthal_integrator_func.sdc $(VIEWS)/azimuthal_integrator_shift.sdc
views: $(VIEW_CONSTRAINTS) $(VIEWS)/azimuthal_integrator_scan.json $(VIEWS)/logs/abstract_check.log

$(VIEW_CONSTRAINTS): $(VIEWS)/azimuthal_integrator_%.sdc: flow/view_constraints.tcl $(VIEWS)/views.inputs
	@mkdir -p $(VIEWS)/logs
	@MODE=$* VIEWS_DB=$(VIEWS_DB) $(VIEWS_PERIOD) $(PNR) flow/view_constraints.tcl > $(VIEWS)/logs/constraints_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS)/logs/constraints_$*.log; exit 1; }
	@MODE=$* READ_BACK=1 VIEWS_DB=$(VIEWS_DB) $(VIEWS_PERIOD) $(PNR) flow/view_constraints.tcl > $(VIEWS)/logs/constraints_$*_read_back.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS)/logs/constraints_$*_read_back.log; exit 1; }
	@grep -E '^$* constraints' $(VIEWS)/logs/constraints_$*_read_back.log

# scan chains traced in the routed database, after the tracer has failed on a copy with the last
# link of chain 3 cut
$(VIEWS)/azimuthal_integrator_scan.json: flow/scan_trace.tcl tests/cases/scan_cut.tcl $(VIEWS)/views.inputs
	@mkdir -p $(VIEWS)/logs $(VIEWS)/faults
	@SOURCE_DB=$(VIEWS_DB) FAULT_DB=$(VIEWS)/faults/scan_cut.odb $(PNR) tests/cases/scan_cut.tcl > $(VIEWS)/logs/scan_cut.log 2>&1 \
		|| { tail -n 5 $(VIEWS)/logs/scan_cut.log; exit 1; }
	@if VIEWS_DB=$(VIEWS)/faults/scan_cut.odb SCAN_VIEW=$(VIEWS)/faults/scan_cut.json $(PNR) flow/scan_trace.tcl \
		> $(VIEWS)/logs/scan_cut_trace.log 2>&1; then echo "scan_trace.tcl passed a cut chain"; exit 1; fi
	@grep -H 'chain 3 stops after' $(VIEWS)/logs/scan_cut_trace.log || { tail -n 5 $(VIEWS)/logs/scan_cut_trace.log; exit 1; }
	@rm -f $(VIEWS)/faults/scan_cut.odb
	@VIEWS_DB=$(VIEWS_DB) SCAN_VIEW=$@ $(PNR) flow/scan_trace.tcl > $(VIEWS)/logs/scan_trace.log 2>&1 \
		|| { rm -f $@; tail -n 25 $(VIEWS)/logs/scan_trace.log; exit 1; }
	@grep -E '^(chain|scan trace)' $(VIEWS)/logs/scan_trace.log

# The abstract is read back by OpenROAD and KLayout and held to the routed layout: outline, pin
# shapes, and each pin's gate and diffusion area. Both readers must first fail on a damaged copy.
OPENROAD := openroad -exit -no_init -no_splash -threads $(TOOL_THREADS)
ABSTRACT_FAULTS := $(VIEWS)/faults/abstract

$(VIEWS)/logs/abstract_check.log: flow/check_abstract.tcl flow/check_abstract.py tests/cases/abstract_faults.sed \
		$(VIEWS)/azimuthal_integrator.lef $(VIEWS_DEF)
	@mkdir -p $(VIEWS)/logs $(ABSTRACT_FAULTS)
	@sed -f tests/cases/abstract_faults.sed $(VIEWS)/azimuthal_integrator.lef > $(ABSTRACT_FAULTS)/azimuthal_integrator.lef
	@if LAYOUT_DIR=$(VIEWS_LAYOUT) ABSTRACT=$(ABSTRACT_FAULTS)/azimuthal_integrator.lef PIN_LIST=$(ABSTRACT_FAULTS)/pins.txt \
		$(OPENROAD) flow/check_abstract.tcl > $(ABSTRACT_FAULTS)/openroad.log 2>&1; then \
		echo "check_abstract.tcl passed $(ABSTRACT_FAULTS)/azimuthal_integrator.lef"; exit 1; fi
	@for fault in 's_pix_tvalid: gate area' 'm_prof_tvalid: diffusion area' 'core_clk has the shapes'; do \
		grep -H "fault: $$fault" $(ABSTRACT_FAULTS)/openroad.log || { tail -n 5 $(ABSTRACT_FAULTS)/openroad.log; exit 1; }; done
	@if python3 flow/check_abstract.py --lef $(ABSTRACT_FAULTS)/azimuthal_integrator.lef --pins $(ABSTRACT_FAULTS)/pins.txt \
		> $(ABSTRACT_FAULTS)/klayout.log 2>&1; then \
		echo "check_abstract.py passed $(ABSTRACT_FAULTS)/azimuthal_integrator.lef"; exit 1; fi
	@grep -H 'fault: core_clk: no pin shape' $(ABSTRACT_FAULTS)/klayout.log || { tail -n 5 $(ABSTRACT_FAULTS)/klayout.log; exit 1; }
	@LAYOUT_DIR=$(VIEWS_LAYOUT) ABSTRACT=$(VIEWS)/azimuthal_integrator.lef PIN_LIST=$(VIEWS)/work/abstract_pins.txt \
		$(OPENROAD) flow/check_abstract.tcl > $(VIEWS)/logs/abstract_check_openroad.log 2>&1 \
		|| { grep -E '^(fault|ABSTRACT)' $(VIEWS)/logs/abstract_check_openroad.log | tail -n 20; exit 1; }
	@python3 flow/check_abstract.py --lef $(VIEWS)/azimuthal_integrator.lef --pins $(VIEWS)/work/abstract_pins.txt \
		> $(VIEWS)/logs/abstract_check_klayout.log 2>&1 || { tail -n 20 $(VIEWS)/logs/abstract_check_klayout.log; exit 1; }
	@grep -h '^abstract check' $(VIEWS)/logs/abstract_check_openroad.log $(VIEWS)/logs/abstract_check_klayout.log | tee $@

# accumulate loop slack apart from the block's, after the script has failed on registers that form
# no loop
loop-slack: $(VIEWS)/loop_slack.txt

LOOP_CORNERS := slow fast

$(VIEWS)/loop_slack.txt: flow/loop_slack.tcl $(VIEWS)/views.inputs $(filter %.spef,$(VIEW_TIMING))
	@mkdir -p $(VIEWS)/logs
	@if LOOP_CORNER=slow VIEWS_DB=$(VIEWS_DB) LOOP_REGISTER=delayed2_word LOOP_REPORT=$(VIEWS)/logs/loop_fault_paths.txt \
		$(VIEWS_PERIOD) $(PNR) flow/loop_slack.tcl > $(VIEWS)/logs/loop_fault.log 2>&1; then \
		echo "loop_slack.tcl found a loop through delayed2_word"; exit 1; fi
	@grep -H 'LOOP SLACK FAILED: no accumulate loop path' $(VIEWS)/logs/loop_fault.log \
		|| { tail -n 5 $(VIEWS)/logs/loop_fault.log; exit 1; }
	@for corner in $(LOOP_CORNERS); do \
		LOOP_CORNER=$$corner VIEWS_DB=$(VIEWS_DB) LOOP_REPORT=$(VIEWS)/loop_paths_$$corner.txt \
			$(VIEWS_PERIOD) $(PNR) flow/loop_slack.tcl > $(VIEWS)/logs/loop_slack_$$corner.log 2>&1 \
			|| { rm -f $@; tail -n 20 $(VIEWS)/logs/loop_slack_$$corner.log; exit 1; }; \
	done
	@{ printf '%-6s %-12s %s\n' corner path "setup slack (ns)"; \
		for corner in $(LOOP_CORNERS); do cat $(VIEWS)/loop_slack_$$corner.txt; done; } > $@
	@cat $@

# whole sign-off from a clean checkout: the layouts of 1.0, of the 1.1 ECO, of 1.2, of 1.3, of 1.4,
# of 1.5 and of the 1.6 metal change to GDS with their views, then the sign-off command and the
# project's own scripts on the seven levels, four at a time, with a summary of each
# The 1.0 floorplan, whose pins 1.2 and 1.3 copy and whose pin order 1.4 takes, the patched sources
# of 1.1 and 1.6, the 1.2 synthesis, which 1.4 and 1.5 lay out again, and the 1.4 grid, whose macro
# places and straps 1.5 keeps, come first. Six chains then build side by side: 1.0 and the ECO on
# it, 1.2, 1.3, 1.4, 1.5 with the 1.6 change and the dry run on it, and the 1.6 synthesis, each
# stage with the thread count of TOOL_THREADS, so that the layouts are those of a lone build.
# The scripts run with the layout's databases held as they are, so that a source edited during the
# long sign-off run cannot rebuild the layout under them and have them judge another one.
SIGNOFF_BUILDS = floorplan eco-source metal-source bins512-source bins512-power-source power-synth compact-pins compact-pdn
SIGNOFF_CHAINS := layout,views-1.0,eco,views-1.1 power-layout,views-1.2 grade-layout,views-1.3 \
	compact-layout,views-1.4 spares-layout,metal-layout,views-1.5,views,metal-eco metal-synth bins512-layout,views-1.7 \
	bins512-power-layout,views-1.8
SIGNOFF_SHARED = $(BASE_LAYOUT)/floorplan.odb $(BASE_LAYOUT)/floorplan.def $(ECO_SOURCE)/design.json $(BINS512_SOURCE)/design.json \
	$(BINS512_POWER_SOURCE)/design.json $(BINS512_POWER_BENCH_17)/design.json \
	$(POWER_SYNTH_NETLIST) $(POWER_SYNTH_SETTINGS) $(COMPACT_PINS) $(COMPACT_LAYOUT)/pdn.odb $(COMPACT_LAYOUT)/pdn.def
SIGNOFF_SCRIPTS := loop-slack-1.0 scan-shift-final four-state
ECO_SIGNOFF_SCRIPTS := loop-slack-1.1 eco-scan-shift eco-four-state eco-equiv
POWER_SIGNOFF_SCRIPTS := loop-slack-1.2 power-scan-shift power-four-state power-equiv-final lef-compare-1.2
GRADE_SIGNOFF_SCRIPTS := loop-slack-1.3 path-classes-1.3 grade-scan-shift grade-four-state grade-equiv-final lef-compare-1.3
COMPACT_SIGNOFF_SCRIPTS := loop-slack-1.4 path-classes-1.4 compact-scan-shift compact-four-state compact-equiv-final \
	compact-ir-worst
SPARES_SIGNOFF_SCRIPTS := loop-slack-1.5 path-classes-1.5 spares-scan-shift spares-four-state spares-equiv-final \
	spares-ir-worst spares-check lef-compare-1.5 metal-eco-signoff
METAL_SIGNOFF_SCRIPTS := loop-slack path-classes status-paths metal-scan-shift metal-four-state metal-equiv-final \
	metal-ir-worst metal-spares lef-compare metal-masks
BINS512_SIGNOFF_SCRIPTS := loop-slack-1.7 path-classes-1.7 bins512-scan-shift bins512-four-state bins512-equiv-final \
	bins512-ir-worst bins512-spares-check bins512-check-floorplan
BINS512_POWER_SIGNOFF_SCRIPTS := loop-slack-1.8 path-classes-1.8 bins512-power-bench-1.7 bins512-power-scan-shift \
	bins512-power-four-state bins512-power-equiv-final bins512-power-ir-worst bins512-power-spares-check \
	bins512-power-check-floorplan bins512-power-sram-power bins512-power-density bins512-power-full-drc
# Four runs at a time on the machine's fifteen cores, three each: six side by side left 4 of its
# 47 GB free at their peak, so a seventh would not fit beside them.
SIGNOFF_JOBS ?= 4
SIGNOFF_CORES ?= 3
# SIGNOFF_RECORD=1 writes the run's main figures into runs/signoff.csv
# The lists below name layouts whose variables are set further down, so they expand when used.
HELD_1_0 = $(BASE_LAYOUT)/final.odb $(BASE_LAYOUT)/final.def $(BASE_LAYOUT)/final.v $(BASE_LAYOUT)/placed.v
HELD_1_1 = $(HELD_1_0) $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v
HELD_1_2 = $(POWER_LAYOUT)/final.odb $(POWER_LAYOUT)/final.def $(POWER_LAYOUT)/final.v $(POWER_LAYOUT)/placed.v
HELD_1_3 = $(GRADE_LAYOUT)/final.odb $(GRADE_LAYOUT)/final.def $(GRADE_LAYOUT)/final.v $(GRADE_LAYOUT)/placed.v
HELD_1_4 = $(COMPACT_LAYOUT)/final.odb $(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/final.v $(COMPACT_LAYOUT)/placed.v \
	$(HELD_1_2)
HELD_1_5 = $(SPARES_LAYOUT)/final.odb $(SPARES_LAYOUT)/final.def $(SPARES_LAYOUT)/final.v $(SPARES_LAYOUT)/placed.v \
	$(METAL_ECO)/final.odb $(METAL_ECO)/final.def $(METAL_ECO)/final.gds $(HELD_1_4)
HELD_1_6 = $(METAL_LAYOUT)/final.odb $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/final.gds \
	$(SPARES_LAYOUT)/final.odb $(SPARES_LAYOUT)/final.def $(SPARES_LAYOUT)/final.gds $(HELD_1_4)
SIGNOFF_LOGS := build/signoff/make_signoff
RUN_SIGNOFF = python3 scripts/run_signoff.py --make "$(MAKE)" $(if $(SIGNOFF_RECORD),--record)
HELD_1_7 = $(BINS512_LAYOUT)/final.odb $(BINS512_LAYOUT)/final.def $(BINS512_LAYOUT)/final.v $(BINS512_LAYOUT)/placed.v \
	$(BINS512_LAYOUT)/final.gds
HELD_1_8 = $(BINS512_POWER_LAYOUT)/final.odb $(BINS512_POWER_LAYOUT)/final.def $(BINS512_POWER_LAYOUT)/final.v \
	$(BINS512_POWER_LAYOUT)/placed.v $(BINS512_POWER_LAYOUT)/final.gds
SIGNOFF_LEVELS := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7 1.8
# 1.8 starts first, since its level also runs the density rules and the whole DRC deck on its GDS
# and lasts about twice as long as another
SIGNOFF_ORDER := 1.8 $(filter-out 1.8,$(SIGNOFF_LEVELS))
SIGNOFF_RUN_1.0 = --config $(SIGNOFF_CONFIG) --out build/signoff/azimuthal_integrator \
	--loop-slack build/views-1.0/loop_slack.txt --scripts $(SIGNOFF_SCRIPTS) --hold $(HELD_1_0)
SIGNOFF_RUN_1.1 = --config $(ECO_CONFIG) --out build/signoff/azimuthal_integrator_eco \
	--loop-slack build/views-1.1/loop_slack.txt --scripts $(ECO_SIGNOFF_SCRIPTS) --hold $(HELD_1_1)
SIGNOFF_RUN_1.2 = --config $(POWER_CONFIG) --out build/signoff/azimuthal_integrator_power \
	--loop-slack build/views-1.2/loop_slack.txt --scripts $(POWER_SIGNOFF_SCRIPTS) --hold $(HELD_1_2)
SIGNOFF_RUN_1.3 = --config $(GRADE_CONFIG) --out build/signoff/azimuthal_integrator_120 \
	--loop-slack build/views-1.3/loop_slack.txt --scripts $(GRADE_SIGNOFF_SCRIPTS) --hold $(HELD_1_3)
SIGNOFF_RUN_1.4 = --config $(COMPACT_CONFIG) --out build/signoff/azimuthal_integrator_compact \
	--loop-slack build/views-1.4/loop_slack.txt --scripts $(COMPACT_SIGNOFF_SCRIPTS) --hold $(HELD_1_4)
SIGNOFF_RUN_1.5 = --config $(SPARES_CONFIG) --out build/signoff/azimuthal_integrator_spares \
	--loop-slack build/views-1.5/loop_slack.txt --scripts $(SPARES_SIGNOFF_SCRIPTS) --hold $(HELD_1_5)
SIGNOFF_RUN_1.6 = --config $(METAL_CONFIG) --out build/signoff/azimuthal_integrator_metal \
	--loop-slack build/views/loop_slack.txt --scripts $(METAL_SIGNOFF_SCRIPTS) --hold $(HELD_1_6)
SIGNOFF_RUN_1.7 = --config $(BINS512_CONFIG) --out build/signoff/azimuthal_integrator_bins512 \
	--loop-slack build/views-1.7/loop_slack.txt --scripts $(BINS512_SIGNOFF_SCRIPTS) --hold $(HELD_1_7)
SIGNOFF_RUN_1.8 = --config $(BINS512_POWER_CONFIG) --out build/signoff/azimuthal_integrator_bins512_power \
	--loop-slack build/views-1.8/loop_slack.txt --scripts $(BINS512_POWER_SIGNOFF_SCRIPTS) --hold $(HELD_1_8)
# the supply figures of the current release of each product, once the levels have run
SIGNOFF_SUPPLIES := 1.6 1.8

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@$(RUN_SIGNOFF) --logs $(SIGNOFF_LOGS)/build --build $(SIGNOFF_BUILDS) --chains $(SIGNOFF_CHAINS) \
		--shared $(SIGNOFF_SHARED)
	@status=0; python3 scripts/signoff_levels.py --jobs $(SIGNOFF_JOBS) --logs $(SIGNOFF_LOGS) \
		$(foreach level,$(SIGNOFF_ORDER),--level $(level) '$(RUN_SIGNOFF) --cores $(SIGNOFF_CORES) $(SIGNOFF_RUN_$(level)) \
		--logs $(SIGNOFF_LOGS)/$(level)') > $(SIGNOFF_LOGS)/levels.txt 2>&1 || status=1; \
	python3 scripts/signoff_levels.py --jobs 2 --logs $(SIGNOFF_LOGS) \
		$(foreach supply,$(SIGNOFF_SUPPLIES),--level supply-$(supply) '$(MAKE) --no-print-directory supply-$(supply)') \
		> $(SIGNOFF_LOGS)/supplies.txt 2>&1 || status=1; \
	for level in $(SIGNOFF_LEVELS); do echo "== $$level"; sed -n '/^== summary/,$$p' $(SIGNOFF_LOGS)/$$level.out; done; \
	for supply in $(SIGNOFF_SUPPLIES); do echo "== supply $$supply"; tail -n 4 $(SIGNOFF_LOGS)/supply-$$supply.out; done; \
	sed -n '/^level .* from /p; /^sign-off levels/p' $(SIGNOFF_LOGS)/levels.txt; \
	tail -n 1 $(SIGNOFF_LOGS)/build/summary.txt $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_LOGS)/$(level)/summary.txt); \
	exit $$status

# Where the power of a sign-off run goes, by cell group, unit, flip-flop loading and clock tree level,
# after the script has failed on the kept bad inputs. POWER_RUN names the run's output folder.
POWER_RUN ?= build/signoff/azimuthal_integrator_eco
POWER_DEF ?= $(POWER_RUN)/layout/final.def
POWER_SPEF ?= $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_FAULTS := unparsed:'unparsed line' absent:'not in the DEF' no_clock:'no clock net u_unit.gated_clk'

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p build/power_breakdown
	@for case in $(POWER_FAULTS); do \
		fault=$${case%%:*}; cases=tests/cases/power_breakdown; \
		tsv=$$cases.tsv; test -f $${cases}_$$fault.tsv && tsv=$${cases}_$$fault.tsv; \
		spef=$$cases.spef; test -f $${cases}_$$fault.spef && spef=$${cases}_$$fault.spef; \
		if python3 scripts/power_breakdown.py --instances $$tsv --def $$cases.def --spef $$spef \
			> build/power_breakdown/$$fault.log 2>&1; then echo "power_breakdown.py passed the $$fault case"; exit 1; fi; \
		grep -H "POWER BREAKDOWN FAILED: .*$${case#*:}" build/power_breakdown/$$fault.log \
			|| { tail -n 5 build/power_breakdown/$$fault.log; exit 1; }; \
	done
	python3 scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --def $(POWER_DEF) \
		--spef $(POWER_SPEF) --out $(POWER_RUN)/power_breakdown.txt > build/power_breakdown/run.log 2>&1 \
		|| { tail -n 5 build/power_breakdown/run.log; exit 1; }
	@sed -n '/^total power/,/^Columns/{/^Columns/!p}' $(POWER_RUN)/power_breakdown.txt

# SRAM access power of a sign-off run with the enables that share a net counted once, after the
# script has failed on the kept bad inputs. The sign-off's analysis takes a memory's enable pins
# as independent, so a port whose MEN and REN are one net counts each access at the square of
# the enable's duty. A pin on an inverter's output counts as the complement of its input. The merge
# raises its memory's write enable only with the memory enable (enable = write or read), so A_WEN
# is taken to imply A_MEN. POWER_RUN names the run's output folder and POWER_NETLIST its layout
# netlist.
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v
SRAM_POWER_IMPLIES := --implies A_WEN:A_MEN
SRAM_POWER_FAULTS := unparsed:'unparsed line' no_pin:'no pin u_sram.u_macro.A_REN'

.PHONY: sram-power
sram-power: power-breakdown
	@mkdir -p build/sram_power
	@for case in $(SRAM_POWER_FAULTS); do \
		fault=$${case%%:*}; \
		if python3 scripts/sram_power.py --activity tests/cases/sram_power_$$fault.tcl --netlist tests/cases/sram_power.v \
			> build/sram_power/$$fault.log 2>&1; then echo "sram_power.py passed the $$fault case"; exit 1; fi; \
		grep -H "SRAM POWER FAILED: .*$${case#*:}" build/sram_power/$$fault.log \
			|| { tail -n 5 build/sram_power/$$fault.log; exit 1; }; \
	done
	@if python3 scripts/sram_power.py --activity tests/cases/sram_power.tcl --netlist tests/cases/sram_power.v \
		--breakdown tests/cases/sram_power_mismatch.txt > build/sram_power/mismatch.log 2>&1; then \
		echo "sram_power.py passed the mismatch case"; exit 1; fi
	@grep -H 'SRAM POWER FAILED: .*differs from the sign-off SRAM group' build/sram_power/mismatch.log \
		|| { tail -n 5 build/sram_power/mismatch.log; exit 1; }
	@if python3 scripts/sram_power.py --activity tests/cases/sram_power.tcl --netlist tests/cases/sram_power.v \
		--implies A_MEN:A_WEN > build/sram_power/implies.log 2>&1; then \
		echo "sram_power.py passed an implication that the duties deny"; exit 1; fi
	@grep -H 'SRAM POWER FAILED: .*longer than' build/sram_power/implies.log \
		|| { tail -n 5 build/sram_power/implies.log; exit 1; }
	python3 scripts/sram_power.py --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_NETLIST) \
		--breakdown $(POWER_RUN)/power_breakdown.txt $(SRAM_POWER_IMPLIES) > $(POWER_RUN)/sram_power.txt 2> build/sram_power/run.log \
		|| { cat build/sram_power/run.log $(POWER_RUN)/sram_power.txt | tail -n 5; exit 1; }
	@sed -n '/^clock pins without/,$$p' $(POWER_RUN)/sram_power.txt

# The worst static drop of each rail of a sign-off run, where it lies and how far its nearest
# strap is, after the script has failed on a voltage file with an unparsed line. POWER_RUN names
# the run's output folder.
.PHONY: ir-worst
ir-worst: scripts/ir_worst.py tests/cases/ir_unparsed/VDD.voltage.csv
	@mkdir -p build/ir_worst
	@if python3 scripts/ir_worst.py --ir tests/cases/ir_unparsed --def $(POWER_DEF) > build/ir_worst/fault.log 2>&1; then \
		echo "ir_worst.py passed tests/cases/ir_unparsed"; exit 1; fi
	@grep -H 'IR WORST FAILED: .*unparsed line 3' build/ir_worst/fault.log || { tail -n 5 build/ir_worst/fault.log; exit 1; }
	python3 scripts/ir_worst.py --ir $(POWER_RUN)/ir --def $(POWER_DEF) --out $(POWER_RUN)/ir_worst.txt

# the views and the loop slack of the earlier layouts
.PHONY: views-1.0 loop-slack-1.0 views-1.1 loop-slack-1.1 views-1.2 loop-slack-1.2 views-1.3 loop-slack-1.3 \
	path-classes-1.3 views-1.4 loop-slack-1.4 path-classes-1.4 views-1.5 loop-slack-1.5 path-classes-1.5
views-1.0:
	$(MAKE) --no-print-directory views RELEASE=1.0

loop-slack-1.0:
	$(MAKE) --no-print-directory loop-slack RELEASE=1.0

views-1.1:
	$(MAKE) --no-print-directory views RELEASE=1.1

loop-slack-1.1:
	$(MAKE) --no-print-directory loop-slack RELEASE=1.1

views-1.2:
	$(MAKE) --no-print-directory views RELEASE=1.2

loop-slack-1.2:
	$(MAKE) --no-print-directory loop-slack RELEASE=1.2

views-1.3:
	$(MAKE) --no-print-directory views RELEASE=1.3

loop-slack-1.3:
	$(MAKE) --no-print-directory loop-slack RELEASE=1.3

path-classes-1.3:
	$(MAKE) --no-print-directory path-classes RELEASE=1.3

views-1.4:
	$(MAKE) --no-print-directory views RELEASE=1.4

loop-slack-1.4:
	$(MAKE) --no-print-directory loop-slack RELEASE=1.4

path-classes-1.4:
	$(MAKE) --no-print-directory path-classes RELEASE=1.4

views-1.5:
	$(MAKE) --no-print-directory views RELEASE=1.5

loop-slack-1.5:
	$(MAKE) --no-print-directory loop-slack RELEASE=1.5

path-classes-1.5:
	$(MAKE) --no-print-directory path-classes RELEASE=1.5

.PHONY: views-1.7 loop-slack-1.7 path-classes-1.7 views-1.8 loop-slack-1.8 path-classes-1.8
views-1.7:
	$(MAKE) --no-print-directory views RELEASE=1.7

loop-slack-1.7:
	$(MAKE) --no-print-directory loop-slack RELEASE=1.7

path-classes-1.7:
	$(MAKE) --no-print-directory path-classes RELEASE=1.7

views-1.8:
	$(MAKE) --no-print-directory views RELEASE=1.8

loop-slack-1.8:
	$(MAKE) --no-print-directory loop-slack RELEASE=1.8

path-classes-1.8:
	$(MAKE) --no-print-directory path-classes RELEASE=1.8

# the project's scripts on the ECO: scan shift through the ECO netlist's chains and the four-state
# simulation of the patched RTL
.PHONY: eco-scan-shift eco-four-state
eco-scan-shift: $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains.txt
	python3 tools/scan_shift.py --netlist $(ECO_LAYOUT)/final.v --chains $(ECO_LAYOUT)/scan_chains.txt --out build/scan_shift/eco

eco-four-state: $(ECO_SOURCE)/design.json
	tools/four_state_check.sh --rtl $(ECO_SOURCE)/rtl --out build/eco/four_state

# four-state simulation from unknown: no control output may be unknown once both resets have acted
.PHONY: four-state
four-state:
	tools/four_state_check.sh

# Repeat hits one to four cycles apart and same-bin bursts at every lane's accumulator in the bursts
# run, after the check has failed on the wrap run, whose lanes alternate between bins and which the
# testbench passes.
REPEATS := build/lane_repeats

.PHONY: lane-repeats
lane-repeats:
	@mkdir -p $(REPEATS)
	@if tools/lane_repeats.sh --run wrap --out $(REPEATS)/wrap > $(REPEATS)/wrap.log 2>&1; then \
		echo "lane_repeats.sh passed the wrap run"; exit 1; fi
	@grep -q '^BENCH PASS' $(REPEATS)/wrap.log || { tail -n 5 $(REPEATS)/wrap.log; exit 1; }
	@grep -H -e 'lane 2 has no repeat at distance 1' -e 'lane 2 has no same-bin burst' $(REPEATS)/wrap.log \
		|| { tail -n 5 $(REPEATS)/wrap.log; exit 1; }
	tools/lane_repeats.sh --run bursts --out $(REPEATS)/bursts

# The timing models as a chip timer reads them: each corner's model in OpenSTA, under a chip top
# that registers every port, after a truncated model has failed to read. Ports without an arc
# must be the unread inputs, constant outputs and scan controls of the sign-off configuration.
CHIP_STA := sta -no_init -no_splash -exit
UNTIMED_PORTS = $(shell python3 scripts/untimed_ports.py $(VIEWS_CONFIG))

views: $(VIEWS)/chip_read.txt

$(VIEWS)/chip_read.txt: flow/chip_read.tcl scripts/chip_top.py $(VIEWS_CONFIG) $(filter %.lib,$(VIEW_TIMING)) $(VIEW_LAYOUT)
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work $(VIEWS)/faults
	@python3 scripts/chip_top.py --netlist $(VIEWS)/azimuthal_integrator.v --out $(VIEWS)/work/chip_top.v
	@head -n 3000 $(VIEWS)/azimuthal_integrator_slow_1p08V_125C.lib > $(VIEWS)/faults/truncated.lib
	@if CORNER=slow_1p08V_125C MODEL=$(VIEWS)/faults/truncated.lib CHIP_TOP=$(VIEWS)/work/chip_top.v UNTIMED="$(UNTIMED_PORTS)" \
		$(CHIP_STA) flow/chip_read.tcl > $(VIEWS)/logs/chip_read_fault.log 2>&1; then \
		echo "chip_read.tcl read $(VIEWS)/faults/truncated.lib"; exit 1; fi
	@grep -H 'CHIP READ FAILED' $(VIEWS)/logs/chip_read_fault.log || { tail -n 5 $(VIEWS)/logs/chip_read_fault.log; exit 1; }
	@rm -f $@.new; for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner MODEL=$(VIEWS)/azimuthal_integrator_$$corner.lib CHIP_TOP=$(VIEWS)/work/chip_top.v UNTIMED="$(UNTIMED_PORTS)" \
			$(CHIP_STA) flow/chip_read.tcl > $(VIEWS)/logs/chip_read_$$corner.log 2>&1 \
			|| { tail -n 20 $(VIEWS)/logs/chip_read_$$corner.log; exit 1; }; \
		grep -E "^$$corner: " $(VIEWS)/logs/chip_read_$$corner.log >> $@.new || exit 1; \
	done
	@mv $@.new $@
	@cat $@

# The parasitics as a chip timer reads them: the chip's own nets at the block pins first, then each
# corner's SPEF of the block with read_spef -path, held to the block alone, after a SPEF without the
# net of one port and the reverse read order have failed.
CHIP_SPEF_WORK := $(VIEWS)/work/chip_spef
CHIP_SPEF_RUN = NETLIST=$(VIEWS)/azimuthal_integrator.v CHIP_TOP=$(CHIP_SPEF_WORK)/chip_top.v $(CHIP_STA) flow/chip_spef.tcl
CHIP_SPEF_FAULTS := port_cut:chip_first:$(VIEWS)/faults/port_cut.spef \
	block_first:block_first:$(VIEWS)/azimuthal_integrator_slow_1p08V_125C.spef

views: $(VIEWS)/chip_spef.txt

$(VIEWS)/chip_spef.txt: flow/chip_spef.tcl scripts/chip_top.py tests/cases/spef_port_cut.awk \
		$(filter %.spef,$(VIEW_TIMING)) $(VIEWS)/azimuthal_integrator.v
	@mkdir -p $(VIEWS)/logs $(VIEWS)/faults $(CHIP_SPEF_WORK)
	@python3 scripts/chip_top.py --netlist $(VIEWS)/azimuthal_integrator.v --out $(CHIP_SPEF_WORK)/chip_top.v
	@for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner SPEF_ORDER=alone BLOCK_SPEF=$(VIEWS)/azimuthal_integrator_$$corner.spef \
			REFERENCE=$(CHIP_SPEF_WORK)/alone_$$corner.txt $(CHIP_SPEF_RUN) > $(VIEWS)/logs/chip_spef_alone_$$corner.log 2>&1 \
			|| { tail -n 20 $(VIEWS)/logs/chip_spef_alone_$$corner.log; exit 1; }; \
	done
	@awk -f tests/cases/spef_port_cut.awk $(VIEWS)/azimuthal_integrator_slow_1p08V_125C.spef > $(VIEWS)/faults/port_cut.spef
	@for case in $(CHIP_SPEF_FAULTS); do \
		fault=$${case%%:*}; rest=$${case#*:}; order=$${rest%%:*}; spef=$${rest#*:}; \
		if CORNER=slow_1p08V_125C SPEF_ORDER=$$order BLOCK_SPEF=$$spef \
			REFERENCE=$(CHIP_SPEF_WORK)/alone_slow_1p08V_125C.txt CHIP_SPEF=$(CHIP_SPEF_WORK)/$$fault.spef \
			$(CHIP_SPEF_RUN) > $(VIEWS)/logs/chip_spef_$$fault.log 2>&1; then \
			echo "chip_spef.tcl passed $$fault"; exit 1; fi; \
		grep -H 'CHIP SPEF FAILED: drivers at slow_1p08V_125C whose parasitics miss a pin of their net: [0-9]' \
			$(VIEWS)/logs/chip_spef_$$fault.log \
			|| { tail -n 5 $(VIEWS)/logs/chip_spef_$$fault.log; exit 1; }; \
	done
	@rm -f $@.new; for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner SPEF_ORDER=chip_first BLOCK_SPEF=$(VIEWS)/azimuthal_integrator_$$corner.spef \
			REFERENCE=$(CHIP_SPEF_WORK)/alone_$$corner.txt CHIP_SPEF=$(CHIP_SPEF_WORK)/chip_$$corner.spef \
			$(CHIP_SPEF_RUN) > $(VIEWS)/logs/chip_spef_$$corner.log 2>&1 \
			|| { tail -n 20 $(VIEWS)/logs/chip_spef_$$corner.log; exit 1; }; \
		test $$(grep -c -E "^$$corner: " $(VIEWS)/logs/chip_spef_$$corner.log) -eq 2 \
			|| { echo "$(VIEWS)/logs/chip_spef_$$corner.log lacks its result lines"; exit 1; }; \
		grep -E "^$$corner: " $(VIEWS)/logs/chip_spef_$$corner.log >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# the ECO's sources: a copy with the patches applied and the cases written by the patched model
.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: scripts/eco_source.py $(ECO_PATCHES) design.json $(RTL_FILES) \
		$(wildcard tb/*.sv model/*.py tests/cases/*)
	python3 scripts/eco_source.py --out $(ECO_SOURCE) $(ECO_PATCHES)

# the ECO on the routed 1.0 layout: the netlist change derived from the patched synthesis, then
# placement in free sites, incremental routing, fill and GDS
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ECO_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

.PHONY: eco eco-changes
eco: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png $(ECO_LAYOUT)/eco_detail.png
eco-changes: $(ECO_LAYOUT)/eco_changes.tcl

$(ECO_LAYOUT)/changes.inputs: scripts/eco_patch.py $(ECO_SYNTH_NETLIST) $(BASE_LAYOUT)/route.inputs FORCE | $(BASE_LAYOUT)/final.def
	$(hash_inputs)

$(ECO_LAYOUT)/eco_changes.tcl $(ECO_LAYOUT)/eco_changes.txt $(ECO_LAYOUT)/scan_chains.txt &: $(ECO_LAYOUT)/changes.inputs
	python3 scripts/eco_patch.py --def $(BASE_LAYOUT)/final.def --netlist $(ECO_SYNTH_NETLIST) --lef $(ECO_LEF) \
		--chains $(BASE_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt \
		--tcl $(ECO_LAYOUT)/eco_changes.tcl --report $(ECO_LAYOUT)/eco_changes.txt > $(ECO_LAYOUT)/eco_patch.log 2>&1 \
		|| { tail -n 5 $(ECO_LAYOUT)/eco_patch.log; rm -f $(ECO_LAYOUT)/eco_changes.tcl; exit 1; }
	@grep -E '^(new cells|changed ports|moved connections|removed cells|scan chain)' $(ECO_LAYOUT)/eco_changes.txt

$(ECO_LAYOUT)/eco.inputs: flow/setup.tcl flow/clocks.tcl flow/eco.tcl $(HOOKS) $(CONSTRAINTS) \
		$(ECO_LAYOUT)/changes.inputs FORCE | $(ECO_LAYOUT)/eco_changes.tcl
	$(hash_inputs)

ECO_ROUTED := $(addprefix $(ECO_LAYOUT)/,eco_placed.odb final.odb final.def final.v final_summary.txt eco_timing.txt)
$(ECO_ROUTED) &: $(ECO_LAYOUT)/eco.inputs
	@start=$$(date +%s); \
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(BASE_LAYOUT)/final.odb ECO_CHANGES=$(ECO_LAYOUT)/eco_changes.tcl \
		$(PNR) flow/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/eco.log; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s"
	@grep -E '^(netlist change|eco placement|global route|detailed route)' $(ECO_LAYOUT)/eco.log
	@cat $(ECO_LAYOUT)/final_summary.txt

$(ECO_LAYOUT)/gds.inputs: flow/gds.py flow/fill.py $(ECO_LAYOUT)/eco.inputs FORCE | $(ECO_LAYOUT)/final.def
	$(hash_inputs)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.inputs
	$(call merge_gds,$(ECO_LAYOUT))

$(ECO_LAYOUT)/final.png: flow/picture.tcl $(ECO_LAYOUT)/final.def
	LAYOUT_DIR=$(ECO_LAYOUT) STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl \
		> $(ECO_LAYOUT)/picture_final.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/picture_final.log; exit 1; }
	@test -s $@

# the region of the new cells, to the east edge
$(ECO_LAYOUT)/eco_detail.png: flow/eco_picture.tcl $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco_changes.txt
	LAYOUT_DIR=$(ECO_LAYOUT) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/eco_picture.tcl \
		> $(ECO_LAYOUT)/picture_eco.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/picture_eco.log; exit 1; }
	@test -s $@

# Release 1.2 implements the 1.1 sources again for power: synthesis infers clock gates, and the
# layout stages read flow/power_settings.tcl, in the outline, pins and grid of 1.0. Its stages
# are those of 1.0 in a folder of their own.
POWER := build/power
POWER_LAYOUT := $(POWER)/layout
POWER_SETTINGS := flow/power_settings.tcl
POWER_CONFIG := signoff/azimuthal_integrator_power.toml
POWER_PINS := $(BASE_LAYOUT)/floorplan.def
POWER_FLOW = $(MAKE) --no-print-directory LAYOUT=$(POWER_LAYOUT) SYNTH_NETLIST=$(POWER_SYNTH_NETLIST) \
	FLOW_SETTINGS=$(POWER_SETTINGS) FLOW_INPUTS=$(POWER_PINS) FROZEN_OUTLINE=2514.24x1678.32

# A gate pays once it holds two flip-flops: an enabled flip-flop draws about 4.3 uW in the workload
# and a gated one 1.0 to 1.6 uW, against some 3 uW for the gate. Eight is Liberty's fanout limit,
# so that no gate needs a tree of its own.
CLOCK_GATE_MIN_BITS := 2
CLOCK_GATE_MAX_BITS := 8

.PHONY: power-place power-layout power-check-floorplan power-ci-flow
power-place: $(POWER_SYNTH_NETLIST) $(POWER_PINS)
	$(POWER_FLOW) place

power-ci-flow: $(POWER_SYNTH_NETLIST) $(POWER_PINS)
	$(POWER_FLOW) place check-floorplan
	$(MAKE) --no-print-directory power-flow-faults

# The floorplan stage of 1.2 must stop on a clock gate whose test enable is a logic net and on a
# pin source that names a pin the netlist lacks.
POWER_FAULTS_DIR := $(POWER)/faults/flow

.PHONY: power-flow-faults
power-flow-faults: $(POWER_SYNTH_NETLIST) $(POWER_PINS) tests/cases/gate_enable_on_logic.awk tests/cases/pin_source_fault.tcl
	@mkdir -p $(POWER_FAULTS_DIR)/gate $(POWER_FAULTS_DIR)/pins
	@awk -f tests/cases/gate_enable_on_logic.awk $(POWER_SYNTH_NETLIST) > $(POWER_FAULTS_DIR)/gate/netlist.v
	@if LAYOUT_DIR=$(POWER_FAULTS_DIR)/gate NETLIST=$(POWER_FAULTS_DIR)/gate/netlist.v FLOW_SETTINGS=$(POWER_SETTINGS) \
		$(PNR) flow/floorplan.tcl > $(POWER_FAULTS_DIR)/gate/floorplan.log 2>&1; then \
		echo "the floorplan stage went on with a gate's test enable on a logic net"; exit 1; fi
	@grep -H 'FLOW FAILED: clock gate .* has a test enable that is neither scan_en nor tied low' \
		$(POWER_FAULTS_DIR)/gate/floorplan.log || { tail -n 5 $(POWER_FAULTS_DIR)/gate/floorplan.log; exit 1; }
	@sed 's/- core_clk + NET core_clk /- core_clock + NET core_clock /' $(POWER_PINS) > $(POWER_FAULTS_DIR)/pins/pins.def
	@if LAYOUT_DIR=$(POWER_FAULTS_DIR)/pins NETLIST=$(POWER_SYNTH_NETLIST) FLOW_SETTINGS=tests/cases/pin_source_fault.tcl \
		PIN_FAULT_DEF=$(POWER_FAULTS_DIR)/pins/pins.def $(PNR) flow/floorplan.tcl > $(POWER_FAULTS_DIR)/pins/floorplan.log 2>&1; then \
		echo "the floorplan stage went on with a pin that the netlist lacks"; exit 1; fi
	@grep -H 'FLOW FAILED: .* has pin core_clock, which the netlist lacks' $(POWER_FAULTS_DIR)/pins/floorplan.log \
		|| { tail -n 5 $(POWER_FAULTS_DIR)/pins/floorplan.log; exit 1; }

power-layout: $(POWER_SYNTH_NETLIST) $(POWER_PINS)
	$(POWER_FLOW) layout

power-check-floorplan: $(POWER_SYNTH_NETLIST) $(POWER_PINS)
	$(POWER_FLOW) check-floorplan

# The project's scripts on release 1.2: the scan shift through every chain of its routed netlist,
# after the simulation has failed on a copy in which one inferred clock gate's test enable is tied
# low; the four-state simulation of its sources; its routed netlist proved equal to the RTL.
POWER_SCAN_FAULT := build/power/faults/scan_gate_untied.v

.PHONY: power-scan-shift power-four-state power-equiv-final power-early
# the scan shift through a routed netlist with inferred clock gates, after it has failed on the
# copy with one gate's test enable tied low: layout folder, fault netlist, output name
define routed_scan_shift
	@mkdir -p $(dir $(2))
	@awk -f tests/cases/scan_gate_untied.awk $(1)/final.v > $(2) || { echo "no inferred clock gate in $(1)/final.v"; exit 1; }
	@if python3 tools/scan_shift.py --netlist $(2) --chains $(1)/scan_chains.txt \
		--out build/scan_shift/$(3)_fault > $(dir $(2))scan_shift.log 2>&1; then \
		echo "the scan shift passed $(2)"; exit 1; fi
	@grep -H -m 1 -E '^chain [0-7]: length [0-9]+, [0-9]+ bits compared, [1-9][0-9]* mismatches' $(dir $(2))scan_shift.log \
		|| { tail -n 5 $(dir $(2))scan_shift.log; exit 1; }
	python3 tools/scan_shift.py --netlist $(1)/final.v --chains $(1)/scan_chains.txt --out build/scan_shift/$(3)
endef

power-scan-shift: $(POWER_LAYOUT)/final.v $(POWER_LAYOUT)/scan_chains.txt tests/cases/scan_gate_untied.awk
	$(call routed_scan_shift,$(POWER_LAYOUT),$(POWER_SCAN_FAULT),power)

power-four-state: $(ECO_SOURCE)/design.json
	tools/four_state_check.sh --rtl $(ECO_SOURCE)/rtl --out build/power/four_state

power-equiv-final:
	$(MAKE) --no-print-directory power-equiv POWER_EQUIV_NETLIST=$(POWER_LAYOUT)/final.v

power-early: $(POWER_LAYOUT)/placed.def
	signoff run $(POWER_CONFIG) --early $(POWER_LAYOUT)/placed.def --out build/signoff/power_early

# A release's abstract against the one before it (1.3 against 1.2, 1.2 against 1.1): outline,
# obstructions and every pin's shapes must agree, and the pins whose antenna figures differ are
# listed, after the comparison has failed on a copy of the earlier abstract with the core_clk pin
# on another layer. The abstract of 1.4 is new, and only its ports are held to those of 1.2, by
# sign-off.
ifeq ($(RELEASE),1.6)
LEF_EARLIER := build/views-1.5/azimuthal_integrator.lef
else ifeq ($(RELEASE),1.5)
LEF_EARLIER := build/views-1.4/azimuthal_integrator.lef
else ifeq ($(RELEASE),1.3)
LEF_EARLIER := build/views-1.2/azimuthal_integrator.lef
else ifeq ($(RELEASE),1.2)
LEF_EARLIER := build/views-1.1/azimuthal_integrator.lef
endif

.PHONY: lef-compare lef-compare-1.2 lef-compare-1.3 lef-compare-1.5 lef-compare-1.6
lef-compare: scripts/compare_lef.py tests/cases/lef_compare_moved_pin.sed
	@test -n "$(LEF_EARLIER)" || { echo "release $(RELEASE) keeps no earlier abstract"; exit 1; }
	@mkdir -p $(VIEWS)/faults $(VIEWS)/logs
	@sed -f tests/cases/lef_compare_moved_pin.sed $(LEF_EARLIER) > $(VIEWS)/faults/moved_pin.lef
	@if python3 scripts/compare_lef.py --earlier $(LEF_EARLIER) --later $(VIEWS)/faults/moved_pin.lef \
		> $(VIEWS)/logs/lef_compare_fault.log 2>&1; then echo "compare_lef.py passed a moved pin"; exit 1; fi
	@grep -H 'fault: pin core_clk: shapes' $(VIEWS)/logs/lef_compare_fault.log \
		|| { tail -n 5 $(VIEWS)/logs/lef_compare_fault.log; exit 1; }
	@python3 scripts/compare_lef.py --earlier $(LEF_EARLIER) --later $(VIEWS)/azimuthal_integrator.lef \
		--out $(VIEWS)/lef_compare.txt > $(VIEWS)/logs/lef_compare.log 2>&1 \
		|| { grep -E '^(fault|lef compare|LEF COMPARE)' $(VIEWS)/logs/lef_compare.log | tail -n 20; exit 1; }
	@grep -E '^(size|pins whose|lef compare)' $(VIEWS)/lef_compare.txt

lef-compare-1.2:
	$(MAKE) --no-print-directory lef-compare RELEASE=1.2

lef-compare-1.3:
	$(MAKE) --no-print-directory lef-compare RELEASE=1.3

lef-compare-1.5:
	$(MAKE) --no-print-directory lef-compare RELEASE=1.5

lef-compare-1.6:
	$(MAKE) --no-print-directory lef-compare RELEASE=1.6

# Release 1.3 is the 120 MHz grade of release 1.2: the same sources and clock gating, synthesized
# and laid out again at the grade's core period in the outline, pins and grid of 1.0 to 1.2. The
# layout stages read flow/grade_settings.tcl, which also sets the period for the constraints.
GRADE := build/grade
GRADE_LAYOUT := $(GRADE)/layout
GRADE_SETTINGS := flow/grade_settings.tcl
GRADE_CONFIG := signoff/azimuthal_integrator_120.toml
GRADE_FLOW = $(MAKE) --no-print-directory LAYOUT=$(GRADE_LAYOUT) SYNTH_NETLIST=$(GRADE_SYNTH_NETLIST) \
	FLOW_SETTINGS=$(GRADE_SETTINGS) FLOW_INPUTS=$(POWER_PINS) FROZEN_OUTLINE=2514.24x1678.32

.PHONY: grade-place grade-layout grade-check-floorplan grade-ci-flow grade-early
grade-place: $(GRADE_SYNTH_NETLIST) $(POWER_PINS)
	$(GRADE_FLOW) place

grade-layout: $(GRADE_SYNTH_NETLIST) $(POWER_PINS)
	$(GRADE_FLOW) layout

grade-check-floorplan: $(GRADE_SYNTH_NETLIST) $(POWER_PINS)
	$(GRADE_FLOW) check-floorplan

grade-ci-flow: $(GRADE_SYNTH_NETLIST) $(POWER_PINS)
	$(GRADE_FLOW) place check-floorplan

grade-early: $(GRADE_LAYOUT)/placed.def
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT)/placed.def --out build/signoff/grade_early

# The project's scripts on release 1.3: the scan shift through every chain of its routed netlist,
# after the simulation has failed on a copy in which one inferred clock gate's test enable is tied
# low; the four-state simulation of its sources; its routed netlist proved equal to the RTL.
GRADE_SCAN_FAULT := build/grade/faults/scan_gate_untied.v

.PHONY: grade-scan-shift grade-four-state grade-equiv-final
grade-scan-shift: $(GRADE_LAYOUT)/final.v $(GRADE_LAYOUT)/scan_chains.txt tests/cases/scan_gate_untied.awk
	$(call routed_scan_shift,$(GRADE_LAYOUT),$(GRADE_SCAN_FAULT),grade)

grade-four-state: $(GRADE_SOURCE)/design.json
	tools/four_state_check.sh --rtl $(GRADE_SOURCE)/rtl --out build/grade/four_state

grade-equiv-final:
	$(MAKE) --no-print-directory grade-equiv GRADE_EQUIV_NETLIST=$(GRADE_LAYOUT)/final.v

# Endpoints near or below zero slack by class of path, setup at the slow corner and hold at the
# fast one, and the worst read path of each SRAM for setup at the slow corner and for hold at the
# fast one with the clock arrivals at both ends, from the views' database and parasitics, after
# the SRAM report has failed on a copy in which one macro's data outputs are cut.
PATH_CLASSES := $(VIEWS)/path_classes_slow.txt $(VIEWS)/path_classes_fast.txt $(VIEWS)/sram_reads.txt

.PHONY: path-classes
path-classes: $(PATH_CLASSES)

$(VIEWS)/path_classes_%.txt: flow/path_classes.tcl $(VIEWS)/views.inputs $(filter %.spef,$(VIEW_TIMING))
	@mkdir -p $(VIEWS)/logs
	@CLASS_CORNER=$* CLASS_DB=$(VIEWS_DB) CLASS_SPEF=$(VIEWS)/azimuthal_integrator_$(if $(filter slow,$*),slow_1p08V_125C,fast_1p32V_m40C).spef \
		CLASS_REPORT=$@ $(VIEWS_PERIOD) $(PNR) flow/path_classes.tcl > $(VIEWS)/logs/path_classes_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS)/logs/path_classes_$*.log; exit 1; }
	@cat $@

$(VIEWS)/sram_reads.txt: flow/path_classes.tcl tests/cases/sram_read_cut.tcl $(VIEWS)/views.inputs $(filter %.spef,$(VIEW_TIMING))
	@mkdir -p $(VIEWS)/logs $(VIEWS)/faults
	@SOURCE_DB=$(VIEWS_DB) FAULT_DB=$(VIEWS)/faults/sram_read_cut.odb $(PNR) tests/cases/sram_read_cut.tcl \
		> $(VIEWS)/logs/sram_read_cut.log 2>&1 || { tail -n 5 $(VIEWS)/logs/sram_read_cut.log; exit 1; }
	@if CLASS_SRAM_READS=1 CLASS_CORNER=slow CLASS_DB=$(VIEWS)/faults/sram_read_cut.odb \
		CLASS_SPEF=$(VIEWS)/azimuthal_integrator_slow_1p08V_125C.spef CLASS_REPORT=$(VIEWS)/faults/sram_reads.txt \
		$(VIEWS_PERIOD) $(PNR) flow/path_classes.tcl > $(VIEWS)/logs/sram_reads_fault.log 2>&1; then \
		echo "path_classes.tcl reported a macro whose outputs are cut"; exit 1; fi
	@grep -H 'PATH CLASSES FAILED: macro .* has no read path' $(VIEWS)/logs/sram_reads_fault.log \
		|| { tail -n 5 $(VIEWS)/logs/sram_reads_fault.log; exit 1; }
	@rm -f $(VIEWS)/faults/sram_read_cut.odb
	@CLASS_SRAM_READS=1 CLASS_CORNER=slow CLASS_DB=$(VIEWS_DB) CLASS_SPEF=$(VIEWS)/azimuthal_integrator_slow_1p08V_125C.spef \
		CLASS_REPORT=$(VIEWS)/sram_reads_slow.txt $(VIEWS_PERIOD) $(PNR) flow/path_classes.tcl > $(VIEWS)/logs/sram_reads.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS)/logs/sram_reads.log; exit 1; }
	@CLASS_SRAM_READS=1 CLASS_CORNER=fast CLASS_DB=$(VIEWS_DB) CLASS_SPEF=$(VIEWS)/azimuthal_integrator_fast_1p32V_m40C.spef \
		CLASS_REPORT=$(VIEWS)/sram_reads_fast.txt $(VIEWS_PERIOD) $(PNR) flow/path_classes.tcl > $(VIEWS)/logs/sram_reads_fast.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS)/logs/sram_reads_fast.log; exit 1; }
	@cat $(VIEWS)/sram_reads_slow.txt $(VIEWS)/sram_reads_fast.txt > $@
	@cat $@

# Release 1.4 is a compact derivative of release 1.2: the same netlist with its clock gating, in an
# outline of its own at 65% starting utilization, with new macro places, pins and grid. The
# layout stages read flow/compact_settings.tcl. Its pins keep the edge, order and layers of the
# 1.0 floorplan's pins, which the pin order script finds there.
COMPACT := build/compact
COMPACT_LAYOUT := $(COMPACT)/layout
COMPACT_SETTINGS := flow/compact_settings.tcl
COMPACT_CONFIG := signoff/azimuthal_integrator_compact.toml
COMPACT_PINS := $(COMPACT)/pin_order.tsv
# The macros cover 51% of the 1.4 die, against 43% of the 1.0 die, and count as empty in the
# global densities, so the large Metal1 fill squares stand at a 4.7 um pitch in place of 5.2 um.
# At 5.2 um Metal1 came to 34.72% of the die against the kit's minimum of 35%.
# The stages hold the 1.2 netlist and the pin order as they are, which the target that calls them
# has made, so that a 1.2 build beside it never sees its synthesis rule run twice at once.
COMPACT_FLOW = $(MAKE) --no-print-directory -o $(POWER_SYNTH_NETLIST) -o $(COMPACT_PINS) \
	LAYOUT=$(COMPACT_LAYOUT) SYNTH_NETLIST=$(POWER_SYNTH_NETLIST) \
	FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_INPUTS=$(COMPACT_PINS) FROZEN_OUTLINE=2318.40x1546.02 TARGET_UTILIZATION=65 \
	FILL_OPTIONS="--metal1-pitch 4.7"

$(COMPACT_PINS): flow/pin_order.tcl $(BASE_LAYOUT)/floorplan.odb
	@mkdir -p $(@D)
	@PIN_REFERENCE=$(BASE_LAYOUT)/floorplan.odb PIN_ORDER=$@ $(PNR) flow/pin_order.tcl > $(COMPACT)/pin_order.log 2>&1 \
		|| { rm -f $@; tail -n 5 $(COMPACT)/pin_order.log; exit 1; }
	@grep '^pin order' $(COMPACT)/pin_order.log

.PHONY: compact-floorplan compact-place compact-layout compact-check-floorplan compact-ci-flow compact-early compact-pins
compact-pins: $(COMPACT_PINS)

compact-floorplan: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS)
	$(COMPACT_FLOW) floorplan

compact-place: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS)
	$(COMPACT_FLOW) place probe picture

compact-layout: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS)
	$(COMPACT_FLOW) layout

compact-check-floorplan: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS)
	$(COMPACT_FLOW) check-floorplan

compact-ci-flow: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS)
	$(COMPACT_FLOW) place probe check-floorplan
	$(MAKE) --no-print-directory compact-flow-faults

compact-early: $(COMPACT_LAYOUT)/placed.def
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT)/placed.def --out build/signoff/compact_early

# The project's scripts on release 1.4: the scan shift through every chain of its routed netlist,
# after the simulation has failed on a copy in which one inferred clock gate's test enable is tied
# low; the four-state simulation of its sources; its routed netlist proved equal to the RTL.
COMPACT_SCAN_FAULT := build/compact/faults/scan_gate_untied.v

.PHONY: compact-scan-shift compact-four-state compact-equiv-final compact-ir-worst
compact-scan-shift: $(COMPACT_LAYOUT)/final.v $(COMPACT_LAYOUT)/scan_chains.txt tests/cases/scan_gate_untied.awk
	$(call routed_scan_shift,$(COMPACT_LAYOUT),$(COMPACT_SCAN_FAULT),compact)

compact-four-state: $(ECO_SOURCE)/design.json
	tools/four_state_check.sh --rtl $(ECO_SOURCE)/rtl --out build/compact/four_state

compact-equiv-final:
	$(MAKE) --no-print-directory compact-equiv COMPACT_EQUIV_NETLIST=$(COMPACT_LAYOUT)/final.v

# where the drop of each rail of the 1.4 sign-off run peaks
compact-ir-worst:
	$(MAKE) --no-print-directory ir-worst POWER_RUN=build/signoff/azimuthal_integrator_compact

# The pin order script must stop on a reference whose table interface spans two edges, the 1.4
# floorplan stage on a span too short for its pins, and the grid stage on straps that the grid
# generator leaves out.
COMPACT_FAULTS_DIR := $(COMPACT)/faults/flow

.PHONY: compact-flow-faults
compact-flow-faults: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS) tests/cases/pin_order_fault.tcl tests/cases/pin_span_fault.tcl \
		tests/cases/strap_apart_fault.tcl | $(COMPACT_LAYOUT)/floorplan.odb
	@mkdir -p $(COMPACT_FAULTS_DIR)/order $(COMPACT_FAULTS_DIR)/span $(COMPACT_FAULTS_DIR)/straps
	@SOURCE_DB=$(BASE_LAYOUT)/floorplan.odb FAULT_DB=$(COMPACT_FAULTS_DIR)/order/reference.odb $(PNR) tests/cases/pin_order_fault.tcl \
		> $(COMPACT_FAULTS_DIR)/order/fault.log 2>&1 || { tail -n 5 $(COMPACT_FAULTS_DIR)/order/fault.log; exit 1; }
	@if PIN_REFERENCE=$(COMPACT_FAULTS_DIR)/order/reference.odb PIN_ORDER=$(COMPACT_FAULTS_DIR)/order/pin_order.tsv \
		$(PNR) flow/pin_order.tcl > $(COMPACT_FAULTS_DIR)/order/pin_order.log 2>&1; then \
		echo "the pin order script went on with the table interface on two edges"; exit 1; fi
	@grep -H 'PIN ORDER FAILED: interface table lies on the edges north west' $(COMPACT_FAULTS_DIR)/order/pin_order.log \
		|| { tail -n 5 $(COMPACT_FAULTS_DIR)/order/pin_order.log; exit 1; }
	@if LAYOUT_DIR=$(COMPACT_FAULTS_DIR)/span NETLIST=$(POWER_SYNTH_NETLIST) FLOW_SETTINGS=tests/cases/pin_span_fault.tcl \
		$(PNR) flow/floorplan.tcl > $(COMPACT_FAULTS_DIR)/span/floorplan.log 2>&1; then \
		echo "the floorplan stage went on with 92 table pin places in 60 um"; exit 1; fi
	@grep -H 'FLOW FAILED: table: 92 places in 60 um' $(COMPACT_FAULTS_DIR)/span/floorplan.log \
		|| { tail -n 5 $(COMPACT_FAULTS_DIR)/span/floorplan.log; exit 1; }
	@cp $(COMPACT_LAYOUT)/floorplan.odb $(COMPACT_FAULTS_DIR)/straps/
	@if LAYOUT_DIR=$(COMPACT_FAULTS_DIR)/straps FLOW_SETTINGS=tests/cases/strap_apart_fault.tcl \
		$(PNR) flow/pdn.tcl > $(COMPACT_FAULTS_DIR)/straps/pdn.log 2>&1; then \
		echo "the grid stage went on with straps 4 um apart"; exit 1; fi
	@grep -H 'FLOW FAILED: the .* strap planned at .* um is not in the grid' $(COMPACT_FAULTS_DIR)/straps/pdn.log \
		|| { tail -n 5 $(COMPACT_FAULTS_DIR)/straps/pdn.log; exit 1; }

# Release 1.5 is the production base of release 1.4: the same netlist, outline, pins, macro places
# and straps, with islands of spare cells placed after global placement and the core tree's trunk
# mended. The layout stages read flow/spares_settings.tcl, which starts from the 1.4 settings. The
# macro places and straps are held to the 1.4 grid stage's DEF.
SPARES := build/spares
SPARES_LAYOUT := $(SPARES)/layout
SPARES_SETTINGS := flow/spares_settings.tcl
SPARES_CONFIG := signoff/azimuthal_integrator_spares.toml
SPARES_REFERENCE := $(COMPACT_LAYOUT)/pdn.def
SPARES_FLOW = $(MAKE) --no-print-directory -o $(POWER_SYNTH_NETLIST) -o $(COMPACT_PINS) -o $(SPARES_REFERENCE) \
	LAYOUT=$(SPARES_LAYOUT) SYNTH_NETLIST=$(POWER_SYNTH_NETLIST) FLOW_SETTINGS=$(SPARES_SETTINGS) \
	FLOW_INPUTS="$(COMPACT_PINS) $(COMPACT_SETTINGS)" PLACE_INPUTS="flow/spares.tcl scripts/spare_plan.py" \
	FROZEN_OUTLINE=2318.40x1546.02 TARGET_UTILIZATION=65 FLOORPLAN_REFERENCE=$(SPARES_REFERENCE) \
	FILL_OPTIONS="--metal1-pitch 4.7"

.PHONY: compact-pdn spares-floorplan spares-place spares-layout spares-check-floorplan spares-ci-flow spares-early
compact-pdn: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS)
	$(COMPACT_FLOW) pdn

spares-floorplan: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS) $(SPARES_REFERENCE)
	$(SPARES_FLOW) floorplan

spares-place: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS) $(SPARES_REFERENCE)
	$(SPARES_FLOW) place probe picture

spares-layout: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS) $(SPARES_REFERENCE)
	$(SPARES_FLOW) layout

spares-check-floorplan: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS) $(SPARES_REFERENCE)
	$(SPARES_FLOW) check-floorplan

spares-ci-flow: $(POWER_SYNTH_NETLIST) $(COMPACT_PINS) $(SPARES_REFERENCE)
	$(SPARES_FLOW) place probe check-floorplan
	$(MAKE) --no-print-directory spares-check-placed

spares-early: $(SPARES_LAYOUT)/placed.def
	signoff run $(SPARES_CONFIG) --early $(SPARES_LAYOUT)/placed.def --out build/signoff/spares_early

# The ECO of 1.1 and the metal change of 1.6 have no placement of their own, so CI judges their
# constraints on their synthesized netlists.
.PHONY: eco-early metal-early
eco-early: $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) --early $(ECO_SYNTH_NETLIST) --out build/signoff/eco_early

metal-early: $(METAL_SYNTH_NETLIST)
	signoff run $(METAL_CONFIG) --early $(METAL_SYNTH_NETLIST) --out build/signoff/metal_early

# The project's scripts on release 1.5: the scan shift through every chain of its routed netlist,
# after the simulation has failed on a copy in which one inferred clock gate's test enable is tied
# low; the four-state simulation of its sources; its routed netlist proved equal to the RTL.
SPARES_SCAN_FAULT := build/spares/faults/scan_gate_untied.v

.PHONY: spares-scan-shift spares-four-state spares-equiv-final spares-ir-worst
spares-scan-shift: $(SPARES_LAYOUT)/final.v $(SPARES_LAYOUT)/scan_chains.txt tests/cases/scan_gate_untied.awk
	$(call routed_scan_shift,$(SPARES_LAYOUT),$(SPARES_SCAN_FAULT),spares)

spares-four-state: $(ECO_SOURCE)/design.json
	tools/four_state_check.sh --rtl $(ECO_SOURCE)/rtl --out build/spares/four_state

spares-equiv-final:
	$(MAKE) --no-print-directory spares-equiv SPARES_EQUIV_NETLIST=$(SPARES_LAYOUT)/final.v

spares-ir-worst:
	$(MAKE) --no-print-directory ir-worst POWER_RUN=build/signoff/azimuthal_integrator_spares POWER_DEF=$(SPARES_LAYOUT)/final.def

# The metal-only change on a copy of the routed 1.5 database: by default the dry run, which puts two
# spare inverters in series into a net of the lane band. ECO_CHANGES names the rewiring of a real
# fix. Sign-off then holds the base layers and the function.
METAL_ECO := $(SPARES)/metal_eco
METAL_ECO_CONFIG := signoff/azimuthal_integrator_spares_dry_run.toml
ECO_CHANGES ?=

.PHONY: metal-eco metal-eco-signoff
metal-eco: $(METAL_ECO)/final.gds

# the metal stage on a copy of the routed 1.5 database: folder, change file (empty for the dry run)
define metal_stage
$(1)/eco.inputs: flow/setup.tcl flow/clocks.tcl flow/metal_eco.tcl $$(CONSTRAINTS) $(2) \
		$$(SPARES_LAYOUT)/route.inputs FORCE | $$(SPARES_LAYOUT)/final.odb
	$$(hash_inputs)

$(1)/final.odb $(1)/final.def $(1)/final.v &: $(1)/eco.inputs
	@start=$$$$(date +%s); \
	LAYOUT_DIR=$(1) ECO_START=$$(SPARES_LAYOUT)/final.odb ECO_CHANGES=$(2) \
		$$(PNR) flow/metal_eco.tcl > $(1)/metal_eco.log 2>&1 || { tail -n 30 $(1)/metal_eco.log; exit 1; }; \
	echo "metal eco: $$$$(( $$$$(date +%s) - start )) s"
	@grep -E '^(metal change|global route|detailed route)' $(1)/metal_eco.log
	@cat $(1)/final_summary.txt

$(1)/gds.inputs: flow/gds.py flow/fill.py $(1)/eco.inputs FORCE | $(1)/final.def
	$$(hash_inputs)

$(1)/final.gds: $(1)/gds.inputs
	$$(call merge_gds,$(1),--metal1-pitch 4.7)
endef

$(eval $(call metal_stage,$(METAL_ECO),$(ECO_CHANGES)))

metal-eco-signoff: $(METAL_ECO)/final.gds
	signoff run $(METAL_ECO_CONFIG) --only frozen,equiv --out build/signoff/metal_eco

# The spare check holds the 1.5 layout to the plan of its spare stage, after it has failed on a
# copy of the layout in which one spare gate input is cut from its tie: the routed layout in
# spares-check, which also writes the spare cell list for metal-only fixes and the check's
# figures, and the placed one in CI. The limits are the specification's largest distances from
# a logic cell to a spare gate and from a flip-flop of each clock to a spare flip-flop.
SPARE_LIMITS := --limit gates=300 --limit core_clk=320 --limit reg_clk=250
SPARES_CHECK = python3 scripts/check_spares.py --lef $(ECO_LEF) --plan $(SPARES_LAYOUT)/spare_plan.tsv \
	--chains $(SPARES_LAYOUT)/scan_chains.txt $(SPARE_LIMITS)

# the check on a layout folder's DEF after it has failed on the cut copy: DEF, output name
define spare_check
	@mkdir -p $(or $(5),$(SPARES))/faults
	@awk -f tests/cases/spare_tie_cut.awk $(1) > $(or $(5),$(SPARES))/faults/$(2)_tie_cut.def 2> $(or $(5),$(SPARES))/faults/$(2)_tie_cut.pin \
		|| { echo "no spare gate input on a tie net in $(1)"; exit 1; }
	@if $(or $(4),$(SPARES_CHECK)) --def $(or $(5),$(SPARES))/faults/$(2)_tie_cut.def > $(or $(5),$(SPARES))/faults/$(2)_tie_cut.log 2>&1; then \
		echo "check_spares.py passed $(or $(5),$(SPARES))/faults/$(2)_tie_cut.def"; exit 1; fi
	@grep -H -F "SPARE CHECK FAILED: $$(cat $(or $(5),$(SPARES))/faults/$(2)_tie_cut.pin) is on no net" $(or $(5),$(SPARES))/faults/$(2)_tie_cut.log \
		|| { tail -n 5 $(or $(5),$(SPARES))/faults/$(2)_tie_cut.log; exit 1; }
	$(or $(4),$(SPARES_CHECK)) --def $(1) $(3)
endef

.PHONY: spares-check spares-check-placed
spares-check: $(SPARES_LAYOUT)/final.def $(SPARES_LAYOUT)/scan_chains.txt scripts/check_spares.py \
		tests/cases/spare_tie_cut.awk
	$(call spare_check,$(SPARES_LAYOUT)/final.def,routed,--list $(SPARES)/spare_cells.tsv --report $(SPARES)/spare_check.txt)

spares-check-placed: $(SPARES_LAYOUT)/placed.def $(SPARES_LAYOUT)/scan_chains.txt scripts/check_spares.py \
		tests/cases/spare_tie_cut.awk
	$(call spare_check,$(SPARES_LAYOUT)/placed.def,placed,--report $(SPARES)/spare_check_placed.txt)

# the spare islands of a 1.5 layout stage with the macros alone
.PHONY: spares-picture
spares-picture: $(SPARES_LAYOUT)/final_spares.png

$(SPARES_LAYOUT)/final_spares.png: flow/spares_picture.tcl $(SPARES_LAYOUT)/final.def
	LAYOUT_DIR=$(SPARES_LAYOUT) STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/spares_picture.tcl \
		> $(SPARES_LAYOUT)/picture_spares.log 2>&1 || { tail -n 20 $(SPARES_LAYOUT)/picture_spares.log; exit 1; }
	@test -s $@

# The views of release 1.5 carry the spare cell list for the chip's metal-only fixes, after the
# spare check has failed on its cut copy and passed on the routed layout, and the comparison of
# the abstract with release 1.4's.
ifeq ($(RELEASE),1.5)
views: $(VIEWS)/azimuthal_integrator_spares.tsv lef-compare

$(VIEWS)/azimuthal_integrator_spares.tsv: $(SPARES_LAYOUT)/final.def $(SPARES_LAYOUT)/scan_chains.txt \
		scripts/check_spares.py tests/cases/spare_tie_cut.awk
	@mkdir -p $(VIEWS)
	$(call spare_check,$(SPARES_LAYOUT)/final.def,views,--list $@)
endif

# the sources of release 1.6, a copy with the status patches applied after the ECO's
.PHONY: metal-source
metal-source: $(METAL_SOURCE)/design.json

$(METAL_SOURCE)/design.json: scripts/eco_source.py $(METAL_PATCHES) design.json $(RTL_FILES) \
		$(wildcard tb/*.sv model/*.py tests/cases/*)
	python3 scripts/eco_source.py --out $(METAL_SOURCE) $(METAL_PATCHES)

# the metal change of release 1.6 on a copy of the routed 1.5 database, with its fill and GDS
METAL_LAYOUT := $(METAL)/layout
METAL_CHANGES := eco/status/status_metal.tcl
METAL_CONFIG := signoff/azimuthal_integrator_metal.toml

.PHONY: metal-layout
metal-layout: $(METAL_LAYOUT)/final.gds

$(eval $(call metal_stage,$(METAL_LAYOUT),$(METAL_CHANGES)))

# The slack of every path that the change made, setup and hold at both corners, and the length,
# driver, slew and slack of the two long wires, after the script has failed on the 1.5 layout,
# whose spare flip-flops take no path from the profile registers.
STATUS_FLOPS := spare_12_sdfrbpq_1_0 spare_12_sdfrbpq_1_1 spare_05_sdfrbpq_1_0
STATUS_RUN = STATUS_FLOPS="$(STATUS_FLOPS)" STATUS_WIRES="status_seen_far status_last_far" $(PNR) flow/status_paths.tcl


.PHONY: status-paths
status-paths: $(VIEWS)/status_paths.txt

$(VIEWS)/status_paths.txt: flow/status_paths.tcl $(VIEWS)/views.inputs $(filter %.spef,$(VIEW_TIMING)) \
		build/views-1.5/azimuthal_integrator_slow_1p08V_125C.spef
	@test "$(RELEASE)" = 1.6 || { echo "the status paths are those of release 1.6"; exit 1; }
	@mkdir -p $(VIEWS)/logs $(VIEWS)/faults
	@if STATUS_DB=$(SPARES_LAYOUT)/final.odb STATUS_SPEF=build/views-1.5/azimuthal_integrator_slow_1p08V_125C.spef STATUS_CORNER=slow \
		STATUS_REPORT=$(VIEWS)/faults/status_paths.txt $(STATUS_RUN) > $(VIEWS)/logs/status_paths_fault.log 2>&1; then \
		echo "status_paths.tcl passed the 1.5 layout"; exit 1; fi
	@grep -H 'STATUS PATHS FAILED: no path in the group profile registers to status' $(VIEWS)/logs/status_paths_fault.log \
		|| { tail -n 5 $(VIEWS)/logs/status_paths_fault.log; exit 1; }
	@for corner in slow fast; do \
		STATUS_DB=$(VIEWS_DB) STATUS_SPEF=$(VIEWS)/azimuthal_integrator_$$(test $$corner = slow && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef \
			STATUS_CORNER=$$corner STATUS_REPORT=$(VIEWS)/status_paths_$$corner.txt $(STATUS_RUN) \
			> $(VIEWS)/logs/status_paths_$$corner.log 2>&1 || { rm -f $@; tail -n 20 $(VIEWS)/logs/status_paths_$$corner.log; exit 1; }; \
	done
	@cat $(VIEWS)/status_paths_slow.txt $(VIEWS)/status_paths_fast.txt > $@
	@cat $@

# The project's scripts on release 1.6: the scan shift through every chain of its routed netlist,
# whose chain description is that of 1.5, since the used spares keep their scan data, enable and
# chain place; the four-state simulation of its sources; its routed netlist proved equal to them.
METAL_SCAN_FAULT := $(METAL)/faults/scan_gate_untied.v

$(METAL_LAYOUT)/scan_chains.txt: $(SPARES_LAYOUT)/scan_chains.txt | $(METAL_LAYOUT)/final.v
	cp $< $@

.PHONY: metal-scan-shift metal-four-state metal-equiv-final metal-ir-worst
metal-scan-shift: $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/scan_chains.txt tests/cases/scan_gate_untied.awk
	$(call routed_scan_shift,$(METAL_LAYOUT),$(METAL_SCAN_FAULT),metal)

metal-four-state: $(METAL_SOURCE)/design.json
	tools/four_state_check.sh --rtl $(METAL_SOURCE)/rtl --out $(METAL)/four_state

# the proof must first fail on a copy whose s_axil_rdata[1] mux has its inputs swapped
metal-equiv-final: $(METAL_LAYOUT)/final.v tests/cases/status_mux_swapped.awk
	@mkdir -p $(METAL)/faults
	@awk -f tests/cases/status_mux_swapped.awk $(METAL_LAYOUT)/final.v > $(METAL)/faults/status_mux_swapped.v
	@$(MAKE) --no-print-directory metal-equiv-fault METAL_EQUIV_NETLIST=$(METAL)/faults/status_mux_swapped.v \
		METAL_EQUIV_DIR=$(METAL)/faults/equiv
	$(MAKE) --no-print-directory metal-equiv METAL_EQUIV_NETLIST=$(METAL_LAYOUT)/final.v

metal-ir-worst:
	$(MAKE) --no-print-directory ir-worst POWER_RUN=build/signoff/azimuthal_integrator_metal POWER_DEF=$(METAL_LAYOUT)/final.def

# the cells and wires of the 1.6 change with the macros alone
.PHONY: metal-picture
metal-picture: $(METAL_LAYOUT)/final_change.png

$(METAL_LAYOUT)/final_change.png: flow/metal_picture.tcl $(METAL_LAYOUT)/final.def
	LAYOUT_DIR=$(METAL_LAYOUT) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/metal_picture.tcl \
		> $(METAL_LAYOUT)/picture_change.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/picture_change.log; exit 1; }
	@test -s $@

# The masks that release 1.6 remakes, after the comparison has failed on a copy of the 1.5 GDS
# with one Activ square added in the top cell. Every layer but the drawing, pin, fill and text
# layers of Metal1 to Metal5 and Via1 to Via4 is held.
.PHONY: metal-masks
metal-masks: $(SPARES_LAYOUT)/final.gds $(METAL_LAYOUT)/final.gds scripts/gds_layers.py \
		tests/cases/gds_layers_activ_added.py
	@mkdir -p $(METAL)/faults
	@python3 tests/cases/gds_layers_activ_added.py $(SPARES_LAYOUT)/final.gds $(METAL)/faults/activ_added.gds
	@if python3 scripts/gds_layers.py --earlier $(SPARES_LAYOUT)/final.gds --later $(METAL)/faults/activ_added.gds \
		--held Activ --out $(METAL)/faults/gds_layers.txt > $(METAL)/faults/gds_layers.log 2>&1; then \
		echo "gds_layers.py passed $(METAL)/faults/activ_added.gds"; exit 1; fi
	@grep -H -F 'GDS LAYERS FAILED: held layer Activ.drawing (1/0) differs' $(METAL)/faults/gds_layers.log \
		|| { tail -n 5 $(METAL)/faults/gds_layers.log; exit 1; }
	@rm -f $(METAL)/faults/activ_added.gds
	python3 scripts/gds_layers.py --earlier $(SPARES_LAYOUT)/final.gds --later $(METAL_LAYOUT)/final.gds \
		--metal-only --out $(METAL)/gds_layers.txt

# The spare cells that release 1.6 takes and those left free, after the list has failed on a copy
# of its DEF in which one used spare input is cut from its net.
SPARE_USE = python3 scripts/spare_use.py --lef $(ECO_LEF) --plan $(SPARES_LAYOUT)/spare_plan.tsv \
	--base $(SPARES_LAYOUT)/final.def

.PHONY: metal-spares
metal-spares: $(SPARES_LAYOUT)/spare_plan.tsv $(SPARES_LAYOUT)/final.def $(METAL_LAYOUT)/final.def \
		scripts/spare_use.py scripts/check_spares.py tests/cases/spare_use_input_cut.awk
	@mkdir -p $(METAL)/faults
	@awk -f tests/cases/spare_use_input_cut.awk $(METAL_LAYOUT)/final.def > $(METAL)/faults/spare_input_cut.def \
		2> $(METAL)/faults/spare_input_cut.pin || { echo "no used spare input in $(METAL_LAYOUT)/final.def"; exit 1; }
	@if $(SPARE_USE) --def $(METAL)/faults/spare_input_cut.def --out $(METAL)/faults/spare_use.tsv \
		> $(METAL)/faults/spare_input_cut.log 2>&1; then echo "spare_use.py passed $(METAL)/faults/spare_input_cut.def"; exit 1; fi
	@grep -H -F "SPARE USE FAILED: used spare $$(cat $(METAL)/faults/spare_input_cut.pin) is on no net" \
		$(METAL)/faults/spare_input_cut.log || { tail -n 5 $(METAL)/faults/spare_input_cut.log; exit 1; }
	$(SPARE_USE) --def $(METAL_LAYOUT)/final.def --out $(METAL)/spare_use.tsv --report $(METAL)/spare_use.txt

# The views of release 1.6 carry the spare cell list with the used spares marked and the count
# left of each kind, the GDS layers that differ from 1.5's, and the comparison of the abstract
# with 1.5's.
ifeq ($(RELEASE),1.6)
views: $(VIEWS)/azimuthal_integrator_spares.tsv $(VIEWS)/gds_layers.txt lef-compare $(VIEWS)/scan_compare.txt

# the chains traced in the routed 1.6 database against those traced in 1.5's
$(VIEWS)/scan_compare.txt: $(VIEWS)/azimuthal_integrator_scan.json build/views-1.5/azimuthal_integrator_scan.json
	@grep -v '"source"' build/views-1.5/azimuthal_integrator_scan.json > $(VIEWS)/work/scan_1.5.json
	@grep -v '"source"' $(VIEWS)/azimuthal_integrator_scan.json > $(VIEWS)/work/scan_1.6.json
	@sed '8d' $(VIEWS)/work/scan_1.6.json > $(VIEWS)/faults/scan_line_lost.json
	@if diff -q $(VIEWS)/work/scan_1.5.json $(VIEWS)/faults/scan_line_lost.json > /dev/null; then \
		echo "the chain comparison passed a description with a line lost"; exit 1; fi
	@diff $(VIEWS)/work/scan_1.5.json $(VIEWS)/work/scan_1.6.json > $@.new \
		|| { echo "the scan chains of 1.6 differ from 1.5's"; head -n 20 $@.new; exit 1; }
	@echo "scan chains: the routed 1.6 database traces the chains of 1.5" | tee $@
	@rm -f $@.new

$(VIEWS)/azimuthal_integrator_spares.tsv $(VIEWS)/gds_layers.txt &: $(SPARES_LAYOUT)/final.gds $(METAL_LAYOUT)/final.gds \
		$(METAL_LAYOUT)/final.def scripts/spare_use.py scripts/gds_layers.py
	@$(MAKE) --no-print-directory metal-spares metal-masks
	@mkdir -p $(VIEWS)
	cp $(METAL)/spare_use.tsv $(VIEWS)/azimuthal_integrator_spares.tsv
	cp $(METAL)/gds_layers.txt $(VIEWS)/gds_layers.txt
endif

# The routed DEF, netlist and GDS of every release, whose checksums runs/layout_checksums.txt keeps
# from the last make signoff, so that a rebuild is held to them byte for byte. The comparison must
# first fail on a copy of the list with one checksum changed.
RELEASE_LAYOUTS := $(BASE_LAYOUT) $(ECO_LAYOUT) build/power/layout build/grade/layout $(COMPACT_LAYOUT) \
	$(SPARES_LAYOUT) $(METAL_LAYOUT) $(BINS512)/layout $(BINS512_POWER)/layout
RELEASE_FILES = $(foreach layout,$(RELEASE_LAYOUTS),$(addprefix $(layout)/final.,def v gds))

.PHONY: layout-checksums layout-rebuilt
layout-checksums:
	@{ echo "# sha256 of each release's routed DEF, netlist and GDS, written by make layout-checksums"; \
		sha256sum $(RELEASE_FILES); } > runs/layout_checksums.txt
	@cat runs/layout_checksums.txt

layout-rebuilt:
	@mkdir -p build/faults
	@sed '2{s/^0/x/;s/^[1-9a-f]/0/;s/^x/1/}' runs/layout_checksums.txt > build/faults/layout_checksums.txt
	@if grep -v '^#' build/faults/layout_checksums.txt | sha256sum --quiet -c > /dev/null 2>&1; then \
		echo "the comparison passed a list with one checksum changed"; exit 1; fi
	grep -v '^#' runs/layout_checksums.txt | sha256sum -c

# Release 1.7 is a derivative of 1.6 with 512 bins (64 radial by 8 sectors) on the kit's 512-word
# memories, in an outline of its own. Its sources are those of 1.6 with the new files of
# bins512/files laid over a copy and the patches of bins512/ applied after those of 1.1 and 1.6.
BINS512_FILES := $(shell find bins512/files -type f 2>/dev/null | sort)
BINS512_PATCHES := $(METAL_PATCHES) $(sort $(wildcard bins512/*.patch))
BINS512_CONFIG := signoff/azimuthal_integrator_bins512.toml

.PHONY: bins512-source function-bins512
bins512-source: $(BINS512_SOURCE)/design.json

$(BINS512_SOURCE)/design.json: scripts/eco_source.py $(BINS512_PATCHES) $(BINS512_FILES) design.json $(RTL_FILES) \
		$(wildcard tb/*.sv model/*.py tests/cases/* tests/cases/bins512/*)
	python3 scripts/eco_source.py --out $(BINS512_SOURCE) --files bins512/files $(BINS512_PATCHES)

function-bins512: $(BINS512_SOURCE)/design.json
	signoff run $(BINS512_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function_bins512

# Release 1.8 is 1.7 with the memory enables of bins512_power/ and lower power. Its bench is 1.7's
# with the runs of its own bench patch. The copy in source_1.7_bench leaves that patch out, so that
# every run of the 1.7 bench is also run unchanged on the 1.8 RTL, from the cases of 1.7.
# BINS512_POWER_WITHOUT leaves patches out and BINS512_POWER_WITH adds those of bins512_power/trials,
# for a trial in a folder of its own (BINS512_POWER).
BINS512_POWER_OWN := $(filter-out $(addprefix bins512_power/,$(BINS512_POWER_WITHOUT)),$(sort $(wildcard bins512_power/*.patch) \
	$(addprefix bins512_power/trials/,$(BINS512_POWER_WITH))))
BINS512_POWER_PATCHES := $(BINS512_PATCHES) $(BINS512_POWER_OWN)
BINS512_POWER_RTL_PATCHES := $(BINS512_PATCHES) $(filter-out %_bench.patch %_model.patch,$(BINS512_POWER_OWN))
BINS512_POWER_BENCH_17 := $(BINS512_POWER)/source_1.7_bench
BINS512_POWER_CONFIG := signoff/azimuthal_integrator_bins512_power.toml

.PHONY: bins512-power-source function-bins512-power
bins512-power-source: $(BINS512_POWER_SOURCE)/design.json $(BINS512_POWER_BENCH_17)/design.json

$(BINS512_POWER_SOURCE)/design.json: scripts/eco_source.py $(BINS512_POWER_PATCHES) $(BINS512_FILES) design.json \
		$(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/* tests/cases/bins512/*)
	python3 scripts/eco_source.py --out $(BINS512_POWER_SOURCE) --files bins512/files $(BINS512_POWER_PATCHES)

$(BINS512_POWER_BENCH_17)/design.json: scripts/eco_source.py $(BINS512_POWER_RTL_PATCHES) $(BINS512_FILES) design.json \
		$(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/* tests/cases/bins512/*)
	python3 scripts/eco_source.py --out $(BINS512_POWER_BENCH_17) --files bins512/files $(BINS512_POWER_RTL_PATCHES)

# the function checks of 1.8, then the 1.7 bench unchanged on the 1.8 RTL
function-bins512-power: $(BINS512_POWER_SOURCE)/design.json $(BINS512_POWER_BENCH_17)/design.json
	signoff run $(BINS512_POWER_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function_bins512_power
	signoff run $(BINS512_POWER_CONFIG) -D source=$(BINS512_POWER_BENCH_17) --only design,bench \
		--out build/signoff/function_bins512_power_1.7_bench

# The 1.7 bench on the 1.8 RTL, as a script of the 1.8 sign-off, and the memory group of the 1.8 run
# within 2% of the own count of its accesses.
.PHONY: bins512-power-bench-1.7 bins512-power-sram-power
bins512-power-bench-1.7: $(BINS512_POWER_BENCH_17)/design.json
	signoff run $(BINS512_POWER_CONFIG) -D source=$(BINS512_POWER_BENCH_17) --only design,bench \
		--out build/signoff/function_bins512_power_1.7_bench

bins512-power-sram-power:
	$(MAKE) --no-print-directory sram-power POWER_RUN=build/signoff/azimuthal_integrator_bins512_power \
		POWER_DEF=$(BINS512_POWER_LAYOUT)/final.def POWER_NETLIST=$(BINS512_POWER_LAYOUT)/final.v

# Supply figures: the sign-off's power and drop over the frame of the workload that streams at three
# contributions a cycle, for the current release of each product. The window of 1.6 is the one that
# tools/stream_window.sh measures on its workload run, which must equal the configuration's, after
# the comparison has failed on a copy with the window's end moved. 1.8's bench prints its window.
SUPPLY_1.6 := signoff/azimuthal_integrator_metal_supply.toml
SUPPLY_1.8 := signoff/azimuthal_integrator_bins512_power_supply.toml

.PHONY: supply-windows supply-1.6 supply-1.8
supply-windows: $(METAL_SOURCE)/design.json $(BINS512_POWER_SOURCE)/design.json
	tools/stream_window.sh --design $(METAL_SOURCE)/design.json --out build/stream_window/1.6
	@sed 's/^to_ns = .*/to_ns = 1.0/' $(SUPPLY_1.6) > build/stream_window/moved.toml
	@if [ $$(grep -cxFf build/stream_window/1.6/window.txt build/stream_window/moved.toml) -eq 2 ]; then \
		echo "the window comparison passed a configuration with its end moved"; exit 1; fi
	@[ $$(grep -cxFf build/stream_window/1.6/window.txt $(SUPPLY_1.6)) -eq 2 ] \
		|| { echo "the window of $(SUPPLY_1.6) is not the measured one:"; cat build/stream_window/1.6/window.txt; exit 1; }
	@echo "the window of $(SUPPLY_1.6) is the measured one"
	tools/stream_window.sh --design $(BINS512_POWER_SOURCE)/design.json --out build/stream_window/1.8

supply-1.6: supply-windows
	signoff run $(SUPPLY_1.6) --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/supply_1.6
	$(MAKE) --no-print-directory sram-power POWER_RUN=build/signoff/supply_1.6 POWER_DEF=$(METAL_LAYOUT)/final.def \
		POWER_NETLIST=$(METAL_LAYOUT)/final.v

supply-1.8: $(BINS512_POWER_SOURCE)/design.json
	signoff run $(SUPPLY_1.8) --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/supply_1.8
	$(MAKE) --no-print-directory sram-power POWER_RUN=build/signoff/supply_1.8 POWER_DEF=$(BINS512_POWER_LAYOUT)/final.def \
		POWER_NETLIST=$(BINS512_POWER_LAYOUT)/final.v

# The memories cover 44% of the derivative's die against 51% of 1.4's, and with the fill of 1.4
# Metal1 came to 34.36% and Metal5 to 33.86% of the die against the kit's minimum of 35%. Their
# fill squares stand at the 0.6 um spacing of the kit's fill rules: Metal1 at 4.6 and 2.2 um
# (35.4%) and Metal5 at 4.6 um.
# The derivative's layout: its synthesis, the pin order of 1.4 and the settings of
# flow/bins512_settings.tcl, which start from those of 1.5. The 512-word memories reach every stage
# through MACRO_MASTERS. BINS512_ARRANGEMENT picks one of the three macro arrangements that were
# judged at placement and global route, each in a layout folder of its own.
BINS512_LAYOUT := $(BINS512)/layout
BINS512_SETTINGS := flow/bins512_settings.tcl
BINS512_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
BINS512_OUTLINE := 1879.20x1254.96
BINS512_FLOW_OPTIONS = PLACE_INPUTS="flow/spares.tcl scripts/spare_plan.py" \
	FROZEN_OUTLINE=$(BINS512_OUTLINE) TARGET_UTILIZATION=65 MACRO_MASTERS="$(BINS512_MACROS)" \
	FILL_OPTIONS="--metal1-pitch 4.6 --metal1-small-pitch 2.2 --metal5-pitch 4.6"
BINS512_FLOW = $(MAKE) --no-print-directory -o $(BINS512_SYNTH_NETLIST) -o $(COMPACT_PINS) \
	LAYOUT=$(BINS512_LAYOUT) SYNTH_NETLIST=$(BINS512_SYNTH_NETLIST) FLOW_SETTINGS=$(BINS512_SETTINGS) \
	FLOW_INPUTS="$(COMPACT_PINS) $(COMPACT_SETTINGS) $(SPARES_SETTINGS)" $(BINS512_FLOW_OPTIONS)
# Release 1.8 keeps the outline, pins, arrangement, grid and spare islands of 1.7, with trees of its
# own in flow/bins512_power_settings.tcl.
BINS512_POWER_LAYOUT := $(BINS512_POWER)/layout
BINS512_POWER_SETTINGS := flow/bins512_power_settings.tcl
BINS512_POWER_FLOW = $(MAKE) --no-print-directory -o $(BINS512_POWER_SYNTH_NETLIST) -o $(COMPACT_PINS) \
	LAYOUT=$(BINS512_POWER_LAYOUT) SYNTH_NETLIST=$(BINS512_POWER_SYNTH_NETLIST) FLOW_SETTINGS=$(BINS512_POWER_SETTINGS) \
	FLOW_INPUTS="$(COMPACT_PINS) $(COMPACT_SETTINGS) $(SPARES_SETTINGS) $(BINS512_SETTINGS) flow/bins512_islands.tsv" \
	$(BINS512_FLOW_OPTIONS)

# The layout targets and the project's scripts of a 512-bin release: the scan shift through every
# chain of its routed netlist after the simulation has failed on a copy with one clock gate's test
# enable tied low, the four-state simulation of its sources, its routed netlist proved equal to its
# RTL, the worst drop of each rail, the spare check with the distances of this floorplan, and the
# floorplan check. The arguments are the targets' prefix, the variables' prefix, the configuration
# and the sign-off run's folder.
BINS512_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
BINS512_SPARE_LIMITS := --limit gates=300 --limit core_clk=340 --limit reg_clk=840

define bins512_level
$(2)_SPARES_CHECK = python3 scripts/check_spares.py --lef $$(BINS512_LEF) --plan $$($(2)_LAYOUT)/spare_plan.tsv \
	--chains $$($(2)_LAYOUT)/scan_chains.txt $$(BINS512_SPARE_LIMITS)
$(2)_SCAN_FAULT := $$($(2))/faults/scan_gate_untied.v

.PHONY: $(1)-floorplan $(1)-place $(1)-layout $(1)-check-floorplan $(1)-ci-flow $(1)-early
$(1)-floorplan: $$($(2)_SYNTH_NETLIST) $$(COMPACT_PINS)
	$$($(2)_FLOW) floorplan

$(1)-place: $$($(2)_SYNTH_NETLIST) $$(COMPACT_PINS)
	$$($(2)_FLOW) place probe picture

$(1)-layout: $$($(2)_SYNTH_NETLIST) $$(COMPACT_PINS)
	$$($(2)_FLOW) layout

$(1)-check-floorplan: $$($(2)_SYNTH_NETLIST) $$(COMPACT_PINS)
	$$($(2)_FLOW) check-floorplan

$(1)-ci-flow: $$($(2)_SYNTH_NETLIST) $$(COMPACT_PINS)
	$$($(2)_FLOW) place probe check-floorplan
	$$(MAKE) --no-print-directory $(1)-spares-check-placed

$(1)-early: $$($(2)_LAYOUT)/placed.def
	signoff run $(3) --early $$($(2)_LAYOUT)/placed.def --out build/signoff/$(subst -,_,$(1))_early

.PHONY: $(1)-scan-shift $(1)-four-state $(1)-equiv-final $(1)-ir-worst $(1)-spares-check $(1)-spares-check-placed
$(1)-scan-shift: $$($(2)_LAYOUT)/final.v $$($(2)_LAYOUT)/scan_chains.txt tests/cases/scan_gate_untied.awk
	$$(call routed_scan_shift,$$($(2)_LAYOUT),$$($(2)_SCAN_FAULT),$(subst -,_,$(1)))

$(1)-four-state: $$($(2)_SOURCE)/design.json
	tools/four_state_check.sh --rtl $$($(2)_SOURCE)/rtl --design $$($(2)_SOURCE)/design.json --out $$($(2))/four_state

$(1)-equiv-final:
	$$(MAKE) --no-print-directory $(1)-equiv $(2)_EQUIV_NETLIST=$$($(2)_LAYOUT)/final.v

$(1)-ir-worst:
	$$(MAKE) --no-print-directory ir-worst POWER_RUN=build/signoff/$(4) POWER_DEF=$$($(2)_LAYOUT)/final.def

$(1)-spares-check: $$($(2)_LAYOUT)/final.def $$($(2)_LAYOUT)/scan_chains.txt scripts/check_spares.py \
		tests/cases/spare_tie_cut.awk
	$$(call spare_check,$$($(2)_LAYOUT)/final.def,routed,--list $$($(2))/spare_cells.tsv --report $$($(2))/spare_check.txt,$$($(2)_SPARES_CHECK),$$($(2)))

$(1)-spares-check-placed: $$($(2)_LAYOUT)/placed.def $$($(2)_LAYOUT)/scan_chains.txt scripts/check_spares.py \
		tests/cases/spare_tie_cut.awk
	$$(call spare_check,$$($(2)_LAYOUT)/placed.def,placed,--report $$($(2))/spare_check_placed.txt,$$($(2)_SPARES_CHECK),$$($(2)))
endef

$(eval $(call bins512_level,bins512,BINS512,$(BINS512_CONFIG),azimuthal_integrator_bins512))
$(eval $(call bins512_level,bins512-power,BINS512_POWER,$(BINS512_POWER_CONFIG),azimuthal_integrator_bins512_power))

# The masks of 1.8 that differ from 1.7's, for the chip's mask order, after the comparison has
# failed on a copy of the 1.7 GDS with an Activ square added and Activ held. The comparison takes
# about 12 minutes, so it runs after make signoff and not inside it.
.PHONY: bins512-power-masks
bins512-power-masks: $(BINS512_LAYOUT)/final.gds $(BINS512_POWER_LAYOUT)/final.gds scripts/gds_layers.py \
		tests/cases/gds_layers_activ_added.py
	@mkdir -p $(BINS512_POWER)/faults build/views-1.8
	@python3 tests/cases/gds_layers_activ_added.py $(BINS512_LAYOUT)/final.gds $(BINS512_POWER)/faults/activ_added.gds
	@if python3 scripts/gds_layers.py --earlier $(BINS512_LAYOUT)/final.gds --later $(BINS512_POWER)/faults/activ_added.gds \
		--held Activ --out $(BINS512_POWER)/faults/gds_layers.txt > $(BINS512_POWER)/faults/gds_layers.log 2>&1; then \
		echo "gds_layers.py passed $(BINS512_POWER)/faults/activ_added.gds"; exit 1; fi
	@grep -H -F 'GDS LAYERS FAILED: held layer Activ.drawing (1/0) differs' $(BINS512_POWER)/faults/gds_layers.log \
		|| { tail -n 5 $(BINS512_POWER)/faults/gds_layers.log; exit 1; }
	@rm -f $(BINS512_POWER)/faults/activ_added.gds
	python3 scripts/gds_layers.py --earlier $(BINS512_LAYOUT)/final.gds --later $(BINS512_POWER_LAYOUT)/final.gds \
		--out build/views-1.8/gds_layers.txt

# The kit's density rules and its whole DRC deck with the extra rules on the 1.8 GDS, each a
# sign-off run of its own with --only drc, as part of the 1.8 level of make signoff. The density
# rules print every layer's density. TopMetal2 is the chip's, so its rule TM2.c fails and stands in
# signoff/pending; any other failure fails the target.
BINS512_POWER_DENSITY_CONFIG := signoff/azimuthal_integrator_bins512_power_density.toml
BINS512_POWER_FULL_DRC_CONFIG := signoff/azimuthal_integrator_bins512_power_full_drc.toml

.PHONY: bins512-power-density bins512-power-full-drc
bins512-power-density: $(BINS512_POWER_LAYOUT)/final.gds
	signoff run $(BINS512_POWER_DENSITY_CONFIG) --only drc -j $(SIGNOFF_CORES) \
		--out build/signoff/azimuthal_integrator_bins512_power_density
	@grep -h -o '[A-Za-z0-9]* *Density % = .*' build/signoff/azimuthal_integrator_bins512_power_density/drc/density.log

bins512-power-full-drc: $(BINS512_POWER_LAYOUT)/final.gds
	signoff run $(BINS512_POWER_FULL_DRC_CONFIG) --only drc -j $(SIGNOFF_CORES) \
		--out build/signoff/azimuthal_integrator_bins512_power_full_drc

.PHONY: bins512-trials
# 1.7's three arrangements placed and globally routed side by side, each in build/bins512/trial_X
bins512-trials: $(BINS512_SYNTH_NETLIST) $(COMPACT_PINS)
	@for arrangement in a b c; do \
		$(BINS512_FLOW) LAYOUT=$(BINS512)/trial_$$arrangement BINS512_ARRANGEMENT=$$arrangement place probe picture \
			> $(BINS512)/trial_$$arrangement.log 2>&1 & \
	done; wait
	@for arrangement in a b c; do echo "== arrangement $$arrangement"; cat $(BINS512)/trial_$$arrangement/placed_route.txt; done

# the views of releases 1.7 and 1.8 carry the spare cell list, after the spare check has failed on
# its cut copy and passed on the routed layout
ifneq ($(filter $(RELEASE),1.7 1.8),)
VIEWS_LEVEL := $(if $(filter $(RELEASE),1.8),BINS512_POWER,BINS512)
views: $(VIEWS)/azimuthal_integrator_spares.tsv

$(VIEWS)/azimuthal_integrator_spares.tsv: $($(VIEWS_LEVEL)_LAYOUT)/final.def $($(VIEWS_LEVEL)_LAYOUT)/scan_chains.txt \
		scripts/check_spares.py tests/cases/spare_tie_cut.awk
	@mkdir -p $(VIEWS)
	$(call spare_check,$($(VIEWS_LEVEL)_LAYOUT)/final.def,views,--list $@,$($(VIEWS_LEVEL)_SPARES_CHECK),$($(VIEWS_LEVEL)))
endif
