# Shimmy-CSI implementation flow

include flow/config.mk

SHELL      := /bin/bash
BUILD      := build/flow
SCRIPTS    := flow/scripts
CHECKS     := flow/checks
RTL_FILES  ?= $(shell jq -r '.files[]' design.json)
SDC_FUNC   := flow/constraints/func.sdc
SDC_SHIFT  := flow/constraints/shift.sdc
OPENROAD   := openroad -no_init -exit -threads $(THREADS)

export TMPDIR := /tmp
export TERM ?= dumb
export DESIGN LANES MACRO WITHDRAWN PLATFORM THREADS TECH_LEF CELL_LEFS RC_TCL TRACKS_TCL
export SLOW_LIBS FAST_LIBS DONT_USE REPAIR_DONT_USE DFF_LIB ABC_SCRIPT ADDER_MAP KEEP_MODULES SYNC_MODULES
export DIE_AREA CORE_AREA TALL_CORE_MIN STRIP_WIDTH CHANNEL_WIDTH CHANNEL_DENSITY MACRO_HALO MACRO_HALO_X
export TAP_CELL TAP_DISTANCE PIN_LAYERS RELEASED_ABSTRACT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY PORT_BAND PORT_DEPTH PLACE_TIMING_DRIVEN MAX_FANOUT SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN CLOCK_WIRE_LAYER REPAIR_VT
export REPAIR_SLOW_LIBS REPAIR_FAST_LIBS REPAIR_LEFS
export SCAN_CHAINS_CLK SCAN_CHAINS_HCLK SCAN_BALANCE_PCT SDC_FUNC SDC_SHIFT
export CHECK_UTIL_MIN CHECK_UTIL_MAX CHECK_INPUT_REACH CHECK_OUTPUT_REACH
export TIEHI := TIEHIx1_ASAP7_75t_L H
export TIELO := TIELOx1_ASAP7_75t_L L
export MIN_BUF := BUFx2_ASAP7_75t_L A Y
export MACRO_LEF = $(BUILD)/tech/$(MACRO).lef
export MACRO_LIBS = $(BUILD)/tech/$(MACRO).lib

.PHONY: all setup synth floorplan pdn place ci-flow check-floorplan check-faults clean-flow FORCE
all: place

# Write a stage's input digest, touching it only when the contents change
# $(1) stage, $(2) files, $(3) settings
define stamp
	@mkdir -p $(BUILD)/$(1) $(BUILD)/logs
	@{ md5sum $(2) | sed 's| .*/| |'; echo '$(3)'; } > $(BUILD)/$(1)/inputs.md5.new
	@if cmp -s $(BUILD)/$(1)/inputs.md5.new $(BUILD)/$(1)/inputs.md5; then \
	    rm $(BUILD)/$(1)/inputs.md5.new; \
	else \
	    mv $(BUILD)/$(1)/inputs.md5.new $(BUILD)/$(1)/inputs.md5; echo "$(1): inputs changed"; \
	fi
endef

# Technology setup
TECH_OUT := $(BUILD)/tech/memories.txt
$(BUILD)/tech/inputs.md5: FORCE
	$(call stamp,tech,$(SCRIPTS)/setup.tcl $(wildcard $(PLATFORM)/lef/fakeram*.lef $(PLATFORM)/lib/NLDM/fakeram*.lib),$(WITHDRAWN))
$(TECH_OUT): $(BUILD)/tech/inputs.md5
	STAGE_DIR=$(BUILD)/tech tclsh $(SCRIPTS)/setup.tcl 2>&1 | tee $(BUILD)/logs/0_setup.log
	test -s $@
setup: $(TECH_OUT)

# Synthesis
SYNTH_OUT := $(BUILD)/synth/$(DESIGN).synth.v
$(BUILD)/synth/inputs.md5: $(TECH_OUT) FORCE
	$(call stamp,synth,$(SCRIPTS)/synth.tcl $(RTL_FILES) $(CHECKS)/withdrawn_shape $(TECH_OUT),$(LANES) $(DONT_USE) $(ABC_SCRIPT) $(KEEP_MODULES) $(SYNC_MODULES) $(VT_LIST))
$(SYNTH_OUT): $(BUILD)/synth/inputs.md5 $(TECH_OUT)
	@echo "synth: $(words $(RTL_FILES)) RTL files, LANES=$(LANES)"
	set -o pipefail; STAGE_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" yosys -c $(SCRIPTS)/synth.tcl \
	    > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	$(CHECKS)/withdrawn_shape $@
	python3 $(CHECKS)/unit_cells.py $(BUILD)/synth/cells_by_unit.rpt | tee $(BUILD)/synth/cells_by_unit.txt
synth: $(SYNTH_OUT)

# Floorplan, scan swap, taps and pins
FLOORPLAN_OUT := $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/floorplan/inputs.md5: $(SYNTH_OUT) FORCE
	$(call stamp,floorplan,$(SCRIPTS)/floorplan.tcl $(SCRIPTS)/common.tcl $(SYNTH_OUT) $(BUILD)/synth/synchronizers.txt $(SDC_FUNC) flow/config.mk,)
$(FLOORPLAN_OUT): $(BUILD)/floorplan/inputs.md5
	STAGE_DIR=$(BUILD)/floorplan $(OPENROAD) $(SCRIPTS)/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/2_floorplan.log | tail -20; exit 1; }
	test -s $@
floorplan: $(FLOORPLAN_OUT)

# Power grid
PDN_OUT := $(BUILD)/pdn/$(DESIGN).odb
$(BUILD)/pdn/inputs.md5: $(FLOORPLAN_OUT) FORCE
	$(call stamp,pdn,$(SCRIPTS)/pdn.tcl $(SCRIPTS)/common.tcl $(FLOORPLAN_OUT),)
$(PDN_OUT): $(BUILD)/pdn/inputs.md5
	STAGE_DIR=$(BUILD)/pdn $(OPENROAD) $(SCRIPTS)/pdn.tcl > $(BUILD)/logs/3_pdn.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/3_pdn.log | tail -20; exit 1; }
	test -s $@
pdn: $(PDN_OUT)

# Placement, scan stitch and timing repair
PLACE_OUT := $(BUILD)/place/$(DESIGN).odb
$(BUILD)/place/inputs.md5: $(PDN_OUT) FORCE
	$(call stamp,place,$(SCRIPTS)/place.tcl $(SCRIPTS)/common.tcl $(PDN_OUT) $(SDC_FUNC),$(REPAIR_VT) $(MAX_FANOUT) $(PLACE_DENSITY) $(PORT_BAND) $(PORT_DEPTH) $(CHANNEL_WIDTH) $(CHANNEL_DENSITY) $(SLEW_MARGIN) $(CAP_MARGIN) $(TIEHI) $(TIELO))
$(PLACE_OUT): $(BUILD)/place/inputs.md5
	STAGE_DIR=$(BUILD)/place $(OPENROAD) $(SCRIPTS)/place.tcl > $(BUILD)/logs/4_place.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/4_place.log | tail -20; exit 1; }
	test -s $@
	$(CHECKS)/withdrawn_shape $(SYNTH_OUT) $(BUILD)/place/$(DESIGN).def
	DEF=$(BUILD)/place/$(DESIGN).def PNG=$(BUILD)/place/$(DESIGN).png python3 $(SCRIPTS)/image.py > $(BUILD)/logs/4_image.log 2>&1
place: $(PLACE_OUT)

# Synthesis through global placement, strict
CI_OUT := $(BUILD)/ci/$(DESIGN).odb
ci-flow: $(PDN_OUT)
	@mkdir -p $(BUILD)/ci
	STAGE_DIR=$(BUILD)/ci PLACE_STOP=global $(OPENROAD) $(SCRIPTS)/place.tcl > $(BUILD)/logs/ci_place.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/ci_place.log | tail -20; exit 1; }
	$(CHECKS)/withdrawn_shape $(SYNTH_OUT) $(BUILD)/ci/$(DESIGN).def
	$(CHECKS)/log_scan $(BUILD)/logs/2_floorplan.log $(BUILD)/logs/3_pdn.log $(BUILD)/logs/ci_place.log
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(CI_OUT) CHAINS=$(BUILD)/ci/scan_chains.txt
	@echo "ci-flow: pass"

# Floorplan and scan targets
FLOORPLAN_DB ?= $(PLACE_OUT)
CHAINS ?= $(BUILD)/place/scan_chains.txt
check-floorplan:
	@mkdir -p $(BUILD)/logs
	STAGE_DIR=$(BUILD)/checks DB=$(FLOORPLAN_DB) CHAINS=$(CHAINS) $(OPENROAD) $(CHECKS)/floorplan_targets.tcl \
	    > $(BUILD)/logs/check_floorplan.log 2>&1 || { grep -h "FAIL\|Error" $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -h "^check:" $(BUILD)/logs/check_floorplan.log

# Each check on its bad input
check-faults:
	tests/faults/run_faults.sh

clean-flow:
	rm -rf $(BUILD)

# Back end of the flow
-include flow/backend.mk

# Continuous integration, the project's test command
.PHONY: ci
ci:
	tests/run_ci.sh
