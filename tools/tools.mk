TOOL_THREADS ?= 3
export TOOL_THREADS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
comma := ,
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# place and route, static timing
PNR = laypnr -exit -no_init -no_splash -threads $(TOOL_THREADS)
STA = $(PNR)

# synthesis
BASE_SYNTH_NETLIST := build/synth/azimuthal_integrator.v
SYNTH_NETLIST ?= $(BASE_SYNTH_NETLIST)

$(BASE_SYNTH_NETLIST): tools/synthesize.tcl design.json $(RTL_FILES) $(wildcard constraints/*.sdc)
	rm -rf build/synth
	mkdir -p build/synth
	gatesyn --run-record build/synth/synthesize.run.json tools/synthesize.tcl > build/synth/synthesize.log 2>&1 \
		|| { grep -E '^(ERROR|Warning)' build/synth/synthesize.log; rm -f $@; exit 1; }
	grep -E 'FLOW-040|OUT-0|SDC-' build/synth/synthesize.log || true
	cat build/synth/cells_per_unit.txt

.PHONY: synth equiv
synth: $(BASE_SYNTH_NETLIST)

# Equivalence of a netlist with the RTL, by default the placed one. The scan chains drive scan_out
# there, so the port leaves both sides and scan_en is held at 0.
EQUIV_NETLIST ?= build/layout/placed.v
EQUIV_BUDGET_S ?= 3600
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_SYNTH ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= build/equiv
# the synthesis folder whose hints guide the proof: its stages, or the hints of inferred clock gates
EQUIV_HINTS ?= stages
EQUIV_KEYS ?=
EQUIV_LIBS ?= $(SLOW_LIBS)

equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top azimuthal_integrator $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt --threads $(TOOL_THREADS) -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL)
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/^(\s*)output\s+(\[7:0\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m' \
		$(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(dir $(EQUIV_SYNTH))$(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: azimuthal_integrator" \
		"verilog_design2_top: azimuthal_integrator" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk, reg_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"budget_wall_s: $(EQUIV_BUDGET_S)" \
		"threads: $(TOOL_THREADS)" \
		$(if $(EQUIV_KEYS),"$(EQUIV_KEYS)") \
		> $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; grep -E 'Verdict' eqcheck.log; exit $$status

# synthesis of the ECO's patched sources, which gives the ECO its netlist change
ECO_SYNTH := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/azimuthal_integrator.v

$(ECO_SYNTH_NETLIST): tools/synthesize.tcl $(ECO_SOURCE)/design.json $(wildcard constraints/*.sdc)
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	SYNTH_DESIGN=$(ECO_SOURCE)/design.json SYNTH_OUT=$(ECO_SYNTH) \
		gatesyn --run-record $(ECO_SYNTH)/synthesize.run.json tools/synthesize.tcl > $(ECO_SYNTH)/synthesize.log 2>&1 \
		|| { grep -E '^(ERROR|Warning)' $(ECO_SYNTH)/synthesize.log; rm -f $@; exit 1; }
	grep -E 'FLOW-040|OUT-0|SDC-' $(ECO_SYNTH)/synthesize.log || true

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# the routed ECO netlist against the patched RTL, with the hints of the patched synthesis
.PHONY: eco-equiv
eco-equiv: $(ECO_SOURCE)/design.json $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_LAYOUT)/final.v EQUIV_SYNTH=$(ECO_SYNTH_NETLIST) \
		EQUIV_DIR=build/eco/equiv EQUIV_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')"

# synthesis of release 1.2: the 1.1 sources with clock gates inferred on the registers that load
# under an enable, and the hints that equivalence needs for them
POWER_SYNTH := build/power/synth
POWER_SYNTH_NETLIST := $(POWER_SYNTH)/azimuthal_integrator.v
POWER_SYNTH_SETTINGS := build/power/synth_settings.txt

$(POWER_SYNTH_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "clock gates of $(CLOCK_GATE_MIN_BITS) to $(CLOCK_GATE_MAX_BITS) bits" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_SYNTH_NETLIST): tools/synthesize.tcl $(ECO_SOURCE)/design.json $(POWER_SYNTH_SETTINGS) $(wildcard constraints/*.sdc)
	rm -rf $(POWER_SYNTH)
	mkdir -p $(POWER_SYNTH)
	SYNTH_DESIGN=$(ECO_SOURCE)/design.json SYNTH_OUT=$(POWER_SYNTH) SYNTH_CLOCK_GATING=1 \
		SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) \
		gatesyn --run-record $(POWER_SYNTH)/synthesize.run.json tools/synthesize.tcl > $(POWER_SYNTH)/synthesize.log 2>&1 \
		|| { grep -E '^(ERROR|Warning)' $(POWER_SYNTH)/synthesize.log; rm -f $@; exit 1; }
	grep -E 'FLOW-040|SEQ-011|OUT-0|SDC-' $(POWER_SYNTH)/synthesize.log || true
	cat $(POWER_SYNTH)/cells_per_unit.txt

.PHONY: power-synth
power-synth: $(POWER_SYNTH_NETLIST)

# the placed or routed netlist of release 1.2 against the 1.1 sources, with the hints of its gates
POWER_EQUIV_NETLIST ?= build/power/layout/placed.v

.PHONY: power-equiv
power-equiv: $(ECO_SOURCE)/design.json $(POWER_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(POWER_EQUIV_NETLIST) EQUIV_SYNTH=$(POWER_SYNTH_NETLIST) \
		EQUIV_HINTS=hints EQUIV_KEYS="clock_gates: as_enables" EQUIV_DIR=build/power/equiv \
		EQUIV_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')"

# synthesis of release 1.3, the 120 MHz grade: the sources and clock gating of 1.2, with the
# functional constraints at the grade's core period
GRADE_SYNTH := build/grade/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH)/azimuthal_integrator.v
GRADE_SYNTH_SETTINGS := build/grade/synth_settings.txt

$(GRADE_SYNTH_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "clock gates of $(CLOCK_GATE_MIN_BITS) to $(CLOCK_GATE_MAX_BITS) bits, core period $(GRADE_PERIOD) ns" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_SYNTH_NETLIST): tools/synthesize.tcl $(GRADE_SOURCE)/design.json $(GRADE_SYNTH_SETTINGS) $(wildcard constraints/*.sdc)
	rm -rf $(GRADE_SYNTH)
	mkdir -p $(GRADE_SYNTH)
	SYNTH_DESIGN=$(GRADE_SOURCE)/design.json SYNTH_OUT=$(GRADE_SYNTH) SYNTH_CLOCK_GATING=1 \
		SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) \
		CORE_CLK_PERIOD_NS=$(GRADE_PERIOD) \
		gatesyn --run-record $(GRADE_SYNTH)/synthesize.run.json tools/synthesize.tcl > $(GRADE_SYNTH)/synthesize.log 2>&1 \
		|| { grep -E '^(ERROR|Warning)' $(GRADE_SYNTH)/synthesize.log; rm -f $@; exit 1; }
	grep -E 'FLOW-040|SEQ-011|OUT-0|SDC-' $(GRADE_SYNTH)/synthesize.log || true
	cat $(GRADE_SYNTH)/cells_per_unit.txt

.PHONY: grade-synth
grade-synth: $(GRADE_SYNTH_NETLIST)

# the placed or routed netlist of release 1.3 against its sources, with the hints of its gates
GRADE_EQUIV_NETLIST ?= build/grade/layout/placed.v

.PHONY: grade-equiv
grade-equiv: $(GRADE_SOURCE)/design.json $(GRADE_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(GRADE_EQUIV_NETLIST) EQUIV_SYNTH=$(GRADE_SYNTH_NETLIST) \
		EQUIV_HINTS=hints EQUIV_KEYS="clock_gates: as_enables" EQUIV_DIR=build/grade/equiv \
		EQUIV_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_SOURCE)/design.json"))["files"]))')"

# the placed or routed netlist of release 1.4 against the 1.1 sources, with the hints of the 1.2
# synthesis, whose netlist 1.4 lays out again
COMPACT_EQUIV_NETLIST ?= build/compact/layout/placed.v

.PHONY: compact-equiv
compact-equiv: $(ECO_SOURCE)/design.json $(POWER_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(COMPACT_EQUIV_NETLIST) EQUIV_SYNTH=$(POWER_SYNTH_NETLIST) \
		EQUIV_HINTS=hints EQUIV_KEYS="clock_gates: as_enables" EQUIV_DIR=build/compact/equiv \
		EQUIV_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')"

# the placed or routed netlist of release 1.5 against the 1.1 sources, with the hints of the 1.2
# synthesis, which 1.5 lays out again with its spare cells
SPARES_EQUIV_NETLIST ?= build/spares/layout/placed.v

.PHONY: spares-equiv
spares-equiv: $(ECO_SOURCE)/design.json $(POWER_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SPARES_EQUIV_NETLIST) EQUIV_SYNTH=$(POWER_SYNTH_NETLIST) \
		EQUIV_HINTS=hints EQUIV_KEYS="clock_gates: as_enables" EQUIV_DIR=build/spares/equiv \
		EQUIV_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')"

# synthesis of the 1.6 sources with the settings of the 1.2 netlist, against which the spares' new
# function is proved
METAL_SYNTH := build/metal/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH)/azimuthal_integrator.v

$(METAL_SYNTH_NETLIST): tools/synthesize.tcl $(METAL_SOURCE)/design.json $(POWER_SYNTH_SETTINGS) $(wildcard constraints/*.sdc)
	rm -rf $(METAL_SYNTH)
	mkdir -p $(METAL_SYNTH)
	SYNTH_DESIGN=$(METAL_SOURCE)/design.json SYNTH_OUT=$(METAL_SYNTH) SYNTH_CLOCK_GATING=1 \
		SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) \
		gatesyn --run-record $(METAL_SYNTH)/synthesize.run.json tools/synthesize.tcl > $(METAL_SYNTH)/synthesize.log 2>&1 \
		|| { grep -E '^(ERROR|Warning)' $(METAL_SYNTH)/synthesize.log; rm -f $@; exit 1; }
	grep -E 'FLOW-040|SEQ-011|OUT-0|SDC-' $(METAL_SYNTH)/synthesize.log || true
	cat $(METAL_SYNTH)/cells_per_unit.txt

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH_NETLIST)

# the routed netlist of release 1.6 against its sources, with the hints of the 1.2 synthesis, whose
# netlist the 1.5 base lays out
METAL_EQUIV_NETLIST ?= build/metal/layout/final.v
METAL_EQUIV_DIR ?= build/metal/equiv

.PHONY: metal-equiv
metal-equiv: $(METAL_SOURCE)/design.json $(POWER_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(METAL_EQUIV_NETLIST) EQUIV_SYNTH=$(POWER_SYNTH_NETLIST) \
		EQUIV_HINTS=hints EQUIV_KEYS="clock_gates: as_enables" EQUIV_DIR=$(METAL_EQUIV_DIR) \
		EQUIV_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SOURCE)/design.json"))["files"]))')"

# a netlist that differs from the sources must end not equivalent
.PHONY: metal-equiv-fault
metal-equiv-fault:
	@if $(MAKE) --no-print-directory metal-equiv > $(METAL_EQUIV_DIR).log 2>&1; then \
		echo "the equivalence passed $(METAL_EQUIV_NETLIST)"; exit 1; fi
	@grep -H 'Verdict: NOT-EQUIVALENT' $(METAL_EQUIV_DIR).log || { tail -n 5 $(METAL_EQUIV_DIR).log; exit 1; }

# Synthesis of a 512-bin release with the clock gating of 1.2, and its placed or routed netlist
# against its sources with the hints of its gates. The arguments are the targets' prefix, the
# variables' prefix, the sources and the folder.
BINS512_SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

define bins512_synthesis
$(2)_SYNTH := $(4)/synth
$(2)_SYNTH_NETLIST := $(4)/synth/azimuthal_integrator.v
$(2)_EQUIV_NETLIST ?= $(4)/layout/placed.v
$(2)_EQUIV_DIR ?= $(4)/equiv

$(4)/synth/azimuthal_integrator.v: tools/synthesize.tcl $(3)/design.json $$(POWER_SYNTH_SETTINGS) $$(wildcard constraints/*.sdc)
	rm -rf $(4)/synth
	mkdir -p $(4)/synth
	SYNTH_DESIGN=$(3)/design.json SYNTH_OUT=$(4)/synth SYNTH_CLOCK_GATING=1 \
		SYNTH_CLOCK_GATE_MIN_BITS=$$(CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$$(CLOCK_GATE_MAX_BITS) \
		gatesyn --run-record $(4)/synth/synthesize.run.json tools/synthesize.tcl > $(4)/synth/synthesize.log 2>&1 \
		|| { grep -E '^(ERROR|Warning)' $(4)/synth/synthesize.log; rm -f $$@; exit 1; }
	grep -E 'FLOW-040|SEQ-011|OUT-0|SDC-' $(4)/synth/synthesize.log || true
	cat $(4)/synth/cells_per_unit.txt

.PHONY: $(1)-synth $(1)-equiv
$(1)-synth: $(4)/synth/azimuthal_integrator.v

$(1)-equiv: $(3)/design.json $(4)/synth/azimuthal_integrator.v
	$$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$$($(2)_EQUIV_NETLIST) EQUIV_SYNTH=$(4)/synth/azimuthal_integrator.v \
		EQUIV_HINTS=hints EQUIV_KEYS="clock_gates: as_enables" EQUIV_DIR=$$($(2)_EQUIV_DIR) EQUIV_LIBS="$$(BINS512_SLOW_LIBS)" \
		EQUIV_RTL="$$$$(python3 -c 'import json; print(" ".join(json.load(open("$(3)/design.json"))["files"]))')"
endef

# release 1.7, the 512-bin derivative, and release 1.8, the derivative recovered for power
$(eval $(call bins512_synthesis,bins512,BINS512,$(BINS512_SOURCE),$(BINS512)))
$(eval $(call bins512_synthesis,bins512-power,BINS512_POWER,$(BINS512_POWER_SOURCE),$(BINS512_POWER)))
