# Shimmy-CSI back end

# Clock tree
# Clock buffers take the first Vt of the list, as the flops do.
TREE_VT         := $(firstword $(VT_LIST))
CTS_BUFFERS     := BUFx4_ASAP7_75t_$(TREE_VT) BUFx8_ASAP7_75t_$(TREE_VT) BUFx12_ASAP7_75t_$(TREE_VT)
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_$(TREE_VT)
# Above the leaves: fanout of each level, the heads and upper levels, and the trunk from the pin with its spacing (um)
CTS_FANOUT       := 20
CTS_MEMORY_FANOUT := 8
CTS_HEAD_FANOUT   := 7
CTS_GROUP_SPAN    := 100
CTS_HEAD_BUFFER  := BUFx16f_ASAP7_75t_$(TREE_VT)
CTS_TRUNK_BUFFER := BUFx24_ASAP7_75t_$(TREE_VT)
CTS_TRUNK_STEP   := 200
# Smaller leaf clusters took the flop arrival spread from 168 to 77 ps on the placed netlist
CTS_CLUSTER_SIZE     := 16
CTS_CLUSTER_DIAMETER := 40
# A memory clocked later than this after the flop mean gets a clock buffer of its own (ps)
MEMORY_CLOCK_LATE    := 30
# A leaf sink farther than this from its driver moves to a buffer of its own group (um)
LEAF_REACH           := 45
# A register on a port path clocked further than this from the mean of such registers moves to a leaf nearer the
# mean (ps), at most PORT_LEAF_ADD of them a leaf
PORT_CLOCK_OFF       := 25
PORT_LEAF_ADD        := 4
# Clock-pin slew bound of a leaf at SS (ps), estimated with the resistance of the layer that leaf nets are routed on
export CTS_SLEW_TARGET := 45
export CTS_SLEW_LAYER  := M2
# The tree above its leaves is routed on M6 and M7, which have about a quarter of the resistance of M2 and M3
# (11.9 and 12.5 against 46.2 and 36.3 ohm/um in the platform's RC table), and is estimated with M6
CLOCK_TREE_LAYERS := M6-M7
CTS_WIRE_LAYER    := M6

# Clock balance at global route
BALANCE_ROUNDS       := 5
# A leaf is balanced when all its clock pins lie this close to the target arrival at SS (ps)
BALANCE_TOLERANCE    := 8
BALANCE_DELAY_BUFFER := BUFx4_ASAP7_75t_$(TREE_VT)
# Weight of a late leaf in the choice of the target, and whether a late leaf may be fed from the net above
BALANCE_LATE_WEIGHT  := 20
BALANCE_RAISE        := 0
# Leaf driver sizes, smallest first; a size missing from the library is left out
BALANCE_SIZES        := $(foreach size,BUFx4 BUFx8 BUFx12 BUFx16f,$(size)_ASAP7_75t_$(TREE_VT))

# Routing
# Global-route derating: 0.25 on all layers overflowed 1,611 gcells over the fourth store column, 0.10 from M4 up left 125
ROUTE_ADJUSTMENT_LOW  := 0.25
ROUTE_ADJUSTMENT_HIGH := 0.10
ROUTE_ITERATIONS := 50
# Hold margin of the repair at global route (ps)
GROUTE_HOLD_MARGIN := 10
# Delay cells that hold repair may use, though the platform bars its fractional-drive cells elsewhere
HOLD_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# Slew margin of the repair at global route (%): detailed routing took nets repaired to 20% under the limit up to
# 10% over it (signoff-8), so global route keeps more
GROUTE_SLEW_MARGIN := 30
# Rows holding SLVT cells need SLVT fillers, since the placer fills each implant with its own flavour
FILL_CELLS      := $(foreach vt,$(VT_LIST) $(REPAIR_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Finish and views
RCX_RULES       := $(PLATFORM)/rcx_patterns.rules
KLAYOUT_TECH    := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,$(VT_LIST) $(REPAIR_VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TYPICAL_LIBS    := $(subst _SS_,_TT_,$(SLOW_LIBS))
REPAIR_TYPICAL_LIBS := $(subst _SS_,_TT_,$(REPAIR_SLOW_LIBS))
VIEWS           := build/views

# Clock targets at every corner, in ps
CLOCK_SKEW_LIMIT := 30
PORT_SKEW_LIMIT  := 30
# Clock-pin slew at TT: sign-off's limit for flop clock pins, held at every memory clock pin too
CLOCK_SLEW_LIMIT := 60

# ECO round: parasitics from sign-off when given, else extracted from the routed database
ECO_SPEF_DIR    ?=
ECO_HOLD_MARGIN := 5
# Routing ECO: hold buffer at an endpoint under the margin, and the setup slack at SS it needs to take one
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
ECO_HOLD_SETUP_ROOM := 60
ECO_SETUP_MARGIN := 5
# Slew bound of the ECO round at every corner (ps), 6% under the libraries' limit
ECO_SLEW_TARGET := 300
# vt: threshold-voltage swaps for setup only, with no new routing; full: every repair and an incremental route,
# whose detailed route stopped twice on DRT-1231 in the clean rebuild of eco-7
ECO_MODE        ?= vt
# The finish stage reads the hold touch-up's database
FINISH_FROM     ?= ecohold
# The ECO reads the clock-vt stage's database; route skips that stage
ECO_FROM        ?= clockvt
# Clock balance on the routed database: the band that a buffer's clock pins must lie beyond, as a share of half
# the spread, and the most rounds
CLOCK_VT_BAND   := 0.5
CLOCK_VT_ROUNDS := 16

export BALANCE_ROUNDS BALANCE_TOLERANCE BALANCE_DELAY_BUFFER BALANCE_SIZES BALANCE_LATE_WEIGHT BALANCE_RAISE
export GROUTE_SLEW_MARGIN HOLD_CELLS CTS_FANOUT CTS_MEMORY_FANOUT CTS_HEAD_FANOUT CTS_GROUP_SPAN CTS_HEAD_BUFFER CTS_TRUNK_BUFFER CTS_TRUNK_STEP CLOCK_TREE_LAYERS CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MEMORY_CLOCK_LATE LEAF_REACH PORT_CLOCK_OFF PORT_LEAF_ADD GROUTE_HOLD_MARGIN ROUTE_ADJUSTMENT_LOW ROUTE_ADJUSTMENT_HIGH ROUTE_ITERATIONS FILL_CELLS RCX_RULES KLAYOUT_TECH CELL_GDS
export TYPICAL_LIBS REPAIR_TYPICAL_LIBS SLVT_LIMIT CLOCK_SKEW_LIMIT PORT_SKEW_LIMIT CLOCK_SLEW_LIMIT ECO_SPEF_DIR ECO_HOLD_MARGIN ECO_HOLD_BUFFER ECO_HOLD_SETUP_ROOM ECO_SETUP_MARGIN ECO_SLEW_TARGET ECO_MODE FINISH_FROM ECO_FROM CLOCK_VT_BAND CLOCK_VT_ROUNDS

.PHONY: cts balance groute route finish eco clock-vt eco-hold views check-clocks check-clock-slew check-vt bumps scan-sim check-backend withdrawn-final reset-sim own-checks signoff fault-shell

# Clock tree, hold and setup repair
CTS_OUT := $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/cts/inputs.md5: $(PLACE_OUT) FORCE
	$(call stamp,cts,$(SCRIPTS)/cts.tcl $(SCRIPTS)/common.tcl $(PLACE_OUT) $(SDC_FUNC),$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_FANOUT) $(CTS_MEMORY_FANOUT) $(CTS_HEAD_FANOUT) $(CTS_GROUP_SPAN) $(CTS_HEAD_BUFFER) $(CTS_TRUNK_BUFFER) $(CTS_TRUNK_STEP) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(MEMORY_CLOCK_LATE) $(LEAF_REACH) $(PORT_CLOCK_OFF) $(PORT_LEAF_ADD) $(CTS_SLEW_TARGET) $(CTS_SLEW_LAYER) $(MACRO_HALO) $(CTS_WIRE_LAYER))
$(CTS_OUT): $(BUILD)/cts/inputs.md5
	STAGE_DIR=$(BUILD)/cts $(OPENROAD) $(SCRIPTS)/cts.tcl > $(BUILD)/logs/5_cts.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/5_cts.log | tail -20; exit 1; }
	test -s $@
	@grep -h "^cts:" $(BUILD)/logs/5_cts.log; cat $(BUILD)/cts/timing.rpt
cts: $(CTS_OUT)

# Clock balance and port-register balance on globally routed clock nets
BALANCE_OUT := $(BUILD)/balance/$(DESIGN).odb
$(BUILD)/balance/inputs.md5: $(CTS_OUT) FORCE
	$(call stamp,balance,$(SCRIPTS)/balance.tcl $(SCRIPTS)/common.tcl $(CTS_OUT) $(SDC_FUNC),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_TREE_LAYERS) $(ROUTE_ADJUSTMENT_LOW) $(ROUTE_ADJUSTMENT_HIGH) $(ROUTE_ITERATIONS) $(BALANCE_ROUNDS) $(BALANCE_TOLERANCE) $(BALANCE_DELAY_BUFFER) $(BALANCE_SIZES) $(BALANCE_LATE_WEIGHT) $(BALANCE_RAISE) $(CTS_ROOT_BUFFER) $(CTS_SLEW_TARGET) $(LEAF_REACH) $(PORT_CLOCK_OFF) $(PORT_LEAF_ADD))
$(BALANCE_OUT): $(BUILD)/balance/inputs.md5
	STAGE_DIR=$(BUILD)/balance $(OPENROAD) $(SCRIPTS)/balance.tcl > $(BUILD)/logs/6_balance.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/6_balance.log | tail -20; exit 1; }
	test -s $@
	@grep -h "^balance:\|^clock:" $(BUILD)/logs/6_balance.log; cat $(BUILD)/balance/balance.rpt
balance: $(BALANCE_OUT)

# Global route, repair and antennas
GROUTE_OUT := $(BUILD)/groute/$(DESIGN).odb
$(BUILD)/groute/inputs.md5: $(BALANCE_OUT) FORCE
	$(call stamp,groute,$(SCRIPTS)/groute.tcl $(SCRIPTS)/common.tcl $(BALANCE_OUT) $(SDC_FUNC),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT_LOW) $(ROUTE_ADJUSTMENT_HIGH) $(ROUTE_ITERATIONS) $(REPAIR_DONT_USE) $(GROUTE_SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_MARGIN) $(GROUTE_HOLD_MARGIN) $(HOLD_CELLS) $(CLOCK_TREE_LAYERS))
$(GROUTE_OUT): $(BUILD)/groute/inputs.md5
	STAGE_DIR=$(BUILD)/groute $(OPENROAD) $(SCRIPTS)/groute.tcl > $(BUILD)/logs/6_groute.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/6_groute.log | tail -20; exit 1; }
	test -s $@
	@grep -h "^route:" $(BUILD)/logs/6_groute.log
	STAGE_DIR=$(BUILD)/groute DB=$@ $(OPENROAD) $(CHECKS)/hold_classes.tcl > $(BUILD)/logs/6_hold_classes.log 2>&1 \
	    || { grep -h "^hold_classes:\|^FAIL\|Error" $(BUILD)/logs/6_hold_classes.log; exit 1; }
	@cat $(BUILD)/groute/hold_classes.rpt
groute: $(GROUTE_OUT)

# Detailed route and fill
ROUTE_OUT := $(BUILD)/route/$(DESIGN).odb
$(BUILD)/route/inputs.md5: $(GROUTE_OUT) FORCE
	$(call stamp,route,$(SCRIPTS)/route.tcl $(SCRIPTS)/common.tcl $(GROUTE_OUT),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_TREE_LAYERS) $(FILL_CELLS))
$(ROUTE_OUT): $(BUILD)/route/inputs.md5
	STAGE_DIR=$(BUILD)/route $(OPENROAD) $(SCRIPTS)/route.tcl > $(BUILD)/logs/7_route.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/7_route.log | tail -20; exit 1; }
	test -s $@
	@grep -h "^route:" $(BUILD)/logs/7_route.log
route: $(ROUTE_OUT)

# Clock balance by threshold-voltage swaps on the routed database (flow/scripts/clock_vt.tcl): extraction in a
# session of its own, then rounds of swaps judged by the own clock check's latency at SS, FF and TT
CLOCK_VT_OUT := $(BUILD)/clockvt/$(DESIGN).odb
$(BUILD)/clockvt/inputs.md5: $(ROUTE_OUT) FORCE
	$(call stamp,clockvt,$(SCRIPTS)/clock_vt.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/common.tcl $(ROUTE_OUT) $(SDC_FUNC),$(CLOCK_VT_BAND) $(CLOCK_VT_ROUNDS))
$(CLOCK_VT_OUT): $(BUILD)/clockvt/inputs.md5
	rm -f $@ $(BUILD)/clockvt/route.spef
	STAGE_DIR=$(BUILD)/clockvt EXTRACT_FROM=route $(OPENROAD) $(SCRIPTS)/extract.tcl > $(BUILD)/logs/7_clock_vt_extract.log 2>&1 \
	    || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/7_clock_vt_extract.log | tail -20; exit 1; }
	STAGE_DIR=$(BUILD)/clockvt CLOCK_VT_FROM=route CLOCK_VT_SPEF=$(BUILD)/clockvt/route.spef $(OPENROAD) $(SCRIPTS)/clock_vt.tcl \
	    > $(BUILD)/logs/7_clock_vt.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/7_clock_vt.log | tail -20; exit 1; }
	test -s $@
	@grep -h "^clock_vt:" $(BUILD)/logs/7_clock_vt.log
clock-vt: $(CLOCK_VT_OUT)

# Timing ECO on the routed database: repair and an incremental route. From the clock-vt stage it reads that stage's
# parasitics, which its swaps leave valid since no wire moved; from the route stage it extracts them in a session of
# its own.
ECO_OUT := $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/eco/inputs.md5: $(BUILD)/$(ECO_FROM)/$(DESIGN).odb FORCE
	$(call stamp,eco,$(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_detail.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/common.tcl $(BUILD)/$(ECO_FROM)/$(DESIGN).odb $(SDC_FUNC),$(ECO_FROM) $(ECO_SPEF_DIR) $(ECO_MODE) $(SETUP_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_HOLD_SETUP_ROOM) $(ECO_SLEW_TARGET) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_TREE_LAYERS) $(FILL_CELLS))
$(ECO_OUT): $(BUILD)/eco/inputs.md5
	rm -f $@ $(BUILD)/eco/route.spef
	if [ -n "$(ECO_SPEF_DIR)" ]; then :; \
	elif [ "$(ECO_FROM)" = route ]; then \
	    STAGE_DIR=$(BUILD)/eco EXTRACT_FROM=route $(OPENROAD) $(SCRIPTS)/extract.tcl > $(BUILD)/logs/7_extract.log 2>&1 \
	        || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/7_extract.log | tail -20; exit 1; }; \
	else \
	    cp $(BUILD)/$(ECO_FROM)/route.spef $(BUILD)/eco/route.spef; \
	fi
	STAGE_DIR=$(BUILD)/eco $(OPENROAD) $(SCRIPTS)/eco.tcl > $(BUILD)/logs/7_eco.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/7_eco.log | tail -20; exit 1; }
	test -s $@
	@# A routing ECO that stops leaves the swapped database, which sign-off then judges as it stands
	@# The edits and the incremental global route run in one session, which saves its database with the guides;
	@# detailed routing runs in a second session that loads no timing data. A detailed route that stops on a pin
	@# without access point saves its database and exits with status 3; a new pair of sessions takes it up, at
	@# most three times
	if [ "$(ECO_MODE)" = vt ]; then \
	    rm -f $(BUILD)/eco/resume.odb $(BUILD)/eco/guides.odb; \
	    for session in 1 2 3 4; do \
	        log=$(BUILD)/logs/7_eco_route_$$session.log; \
	        STAGE_DIR=$(BUILD)/eco $(OPENROAD) $(SCRIPTS)/eco_route.tcl > $$log 2>&1; \
	        status=$$?; grep -h "^eco:" $$log; \
	        if [ $$status -eq 0 ] && [ -f $(BUILD)/eco/guides.odb ]; then \
	            log=$(BUILD)/logs/7_eco_detail_$$session.log; \
	            STAGE_DIR=$(BUILD)/eco $(OPENROAD) $(SCRIPTS)/eco_detail.tcl > $$log 2>&1; \
	            status=$$?; grep -h "^eco:" $$log; \
	        fi; \
	        [ $$status -eq 3 ] && [ $$session -lt 4 ] || break; \
	    done; \
	    if [ $$status -ne 0 ]; then \
	        grep -v 'STA-1212\|ORD-2011' $$log | tail -20; \
	        echo "eco: WARNING the routing ECO stopped, the swapped database stands"; \
	    fi; \
	fi
	@grep -h "^eco:" $(BUILD)/logs/7_eco.log; cat $(BUILD)/eco/before.rpt
eco: $(ECO_OUT)

# Hold touch-up on the ECO's routed database (flow/scripts/eco_hold.tcl): extraction in a session of its own, then
# threshold-voltage swaps to slower twins on the paths under the hold margin at SS or FF
ECO_HOLD_OUT := $(BUILD)/ecohold/$(DESIGN).odb
$(BUILD)/ecohold/inputs.md5: $(ECO_OUT) FORCE
	$(call stamp,ecohold,$(SCRIPTS)/eco_hold.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/common.tcl $(ECO_OUT) $(SDC_FUNC),$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN))
$(ECO_HOLD_OUT): $(BUILD)/ecohold/inputs.md5
	rm -f $@ $(BUILD)/ecohold/eco.spef
	STAGE_DIR=$(BUILD)/ecohold EXTRACT_FROM=eco $(OPENROAD) $(SCRIPTS)/extract.tcl > $(BUILD)/logs/7_eco_hold_extract.log 2>&1 \
	    || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/7_eco_hold_extract.log | tail -20; exit 1; }
	STAGE_DIR=$(BUILD)/ecohold $(OPENROAD) $(SCRIPTS)/eco_hold.tcl > $(BUILD)/logs/7_eco_hold.log 2>&1 \
	    || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/7_eco_hold.log | tail -20; exit 1; }
	test -s $@
	@grep -h "^eco_hold:" $(BUILD)/logs/7_eco_hold.log
eco-hold: $(ECO_HOLD_OUT)

# Extraction, final reports, GDS and picture
FINAL_OUT := $(BUILD)/final/$(DESIGN).odb
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
$(BUILD)/final/inputs.md5: $(BUILD)/$(FINISH_FROM)/$(DESIGN).odb FORCE
	$(call stamp,final,$(SCRIPTS)/finish.tcl $(SCRIPTS)/common.tcl $(BUILD)/$(FINISH_FROM)/$(DESIGN).odb $(SDC_FUNC) $(KLAYOUT_TECH),$(FINISH_FROM))
$(FINAL_GDS): $(BUILD)/final/inputs.md5
	STAGE_DIR=$(BUILD)/final $(OPENROAD) $(SCRIPTS)/finish.tcl > $(BUILD)/logs/8_finish.log 2>&1 || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/8_finish.log | tail -20; exit 1; }
	test -s $(FINAL_OUT) && test -s $@
	$(CHECKS)/withdrawn_shape $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def
	@grep -h "^finish:" $(BUILD)/logs/8_finish.log; cat $(BUILD)/final/timing.rpt
	STAGE_DIR=$(BUILD)/final DB=$(FINAL_OUT) SPEF=$(BUILD)/final/$(DESIGN).spef $(OPENROAD) $(CHECKS)/hold_classes.tcl \
	    > $(BUILD)/logs/8_hold_classes.log 2>&1 || { grep -h "^hold_classes:\|^FAIL\|Error" $(BUILD)/logs/8_hold_classes.log; exit 1; }
	@cat $(BUILD)/final/hold_classes.rpt
finish: $(FINAL_GDS)

# Hand-off views, in one session for each corner's timing model, with run-time files in $(BUILD)/views
# The abstract and the two models are committed in views/ and compared with the rebuilt ones at sign-off.
# RECORD=1 renews the committed copies. Without it they are left alone, so that the comparison can fail.
views: $(FINAL_GDS)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(BUILD)/views $(BUILD)/logs
	for session in common shift slow fast; do \
	    STAGE_DIR=$(BUILD)/views VIEWS_DIR=$(VIEWS) VIEW_SESSION=$$session $(OPENROAD) $(SCRIPTS)/views.tcl \
	        > $(BUILD)/logs/9_views_$$session.log 2>&1 \
	        || { grep -v 'STA-1212\|ORD-2011' $(BUILD)/logs/9_views_$$session.log | tail -20; exit 1; }; \
	    grep -h "^views:" $(BUILD)/logs/9_views_$$session.log; \
	done
	@# The outline and pins must equal the committed abstract's, with RECORD=1 too
	python3 $(CHECKS)/abstract_pins.py $(VIEWS)/$(DESIGN).lef views/$(DESIGN).lef
	@if [ -n "$(RECORD)" ]; then \
	    mkdir -p views && cp $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib views/ \
	    && echo "views: committed copies renewed in views/"; \
	fi

# Clock skew and arrival at every corner
check-clocks: $(FINAL_GDS)
	@mkdir -p $(BUILD)/checks $(BUILD)/logs
	STAGE_DIR=$(BUILD)/checks DB=$(FINAL_OUT) SPEF=$(BUILD)/final/$(DESIGN).spef $(OPENROAD) $(CHECKS)/clock_report.tcl \
	    > $(BUILD)/logs/check_clocks.log 2>&1 || { grep -h "^clock_report:\|^FAIL\|Error" $(BUILD)/logs/check_clocks.log; exit 1; }
	@grep -h "^clock_report:" $(BUILD)/logs/check_clocks.log

# Clock-pin slew at TT, flops and memories, in a session with the typical corner alone
check-clock-slew: $(FINAL_GDS)
	@mkdir -p $(BUILD)/checks $(BUILD)/logs
	STAGE_DIR=$(BUILD)/checks DB=$(FINAL_OUT) SPEF=$(BUILD)/final/$(DESIGN).spef $(OPENROAD) $(CHECKS)/clock_slew.tcl \
	    > $(BUILD)/logs/check_clock_slew.log 2>&1 || { grep -h "^clock_slew:\|^FAIL\|Error" $(BUILD)/logs/check_clock_slew.log; exit 1; }
	@grep -h "^clock_slew:" $(BUILD)/logs/check_clock_slew.log

# SLVT share of the final netlist
check-vt: $(FINAL_GDS)
	python3 $(CHECKS)/vt_share.py --limit $(SLVT_LIMIT) $(BUILD)/final/$(DESIGN).v

# Supply feed points for sign-off
bumps: $(FINAL_GDS)
	python3 $(CHECKS)/bumps.py --pitch 50 $(BUILD)/final/$(DESIGN).def signoff/$(DESIGN).power.toml

# Scan shift through every chain of the final netlist
scan-sim: $(FINAL_GDS)
	tb/scan/run_scan.sh $(BUILD)/final/$(DESIGN).v $(BUILD)/place/scan_chains.txt build/backend/scan

check-backend: check-clocks check-clock-slew check-vt scan-sim

# Withdrawn memory shape in every final view
withdrawn-final: $(FINAL_GDS)
	$(CHECKS)/withdrawn_shape $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(FINAL_GDS)

# Four-state reset bench and the unit benches
reset-sim:
	tb/run_unit.sh

# Project checks beside sign-off: clocks, clock-pin slew, SLVT share, scan shift, withdrawn shape, four-state reset
# Each is a target of its own, so that make -k runs every one of them when another fails.
own-checks: check-clocks check-clock-slew check-vt scan-sim withdrawn-final reset-sim

# Every result from the committed files, then the sign-off verdict
# The own checks run to the end even when one fails, and any failure fails the target after sign-off has run.
# Sign-off compares its figures with runs/signoff.csv; RECORD=1 renews that file instead (make signoff RECORD=1).
# RELEASE=1 runs the sign-off with the release bars (--release: the release-only faults too, and nothing may be open).
# The sign-off command writes the record only in a run of its own, never in a release run, so with both set the
# record run comes first, in build/signoff-record, and the release run then compares the new record.
RECORD ?=
RELEASE ?=
signoff: $(FINAL_GDS) bumps views
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	if [ -n "$(RECORD)" ] && [ -n "$(RELEASE)" ]; then \
	    signoff run signoff/$(DESIGN).toml -j $(THREADS) --record --out build/signoff-record || status=1; \
	    signoff run signoff/$(DESIGN).toml -j $(THREADS) --release || status=1; \
	else \
	    signoff run signoff/$(DESIGN).toml -j $(THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=1; \
	fi; \
	echo "signoff: own checks and sign-off run, status $$status"; \
	exit $$status

# Run a command with the flow's settings, for the fault tests
fault-shell:
	$(COMMAND)
