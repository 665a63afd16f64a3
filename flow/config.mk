# Shimmy-CSI flow settings

# Design
DESIGN      := shimmy_csi
LANES       ?= 3
MACRO       := fakeram_256x128
WITHDRAWN   := fakeram7_256x256
PLATFORM    := $(FLOW_HOME)/platforms/asap7
# The thread count is pinned: the layout was seen to repeat byte for byte at 12 threads, and
# the committed views were written at 12. Another count was not tried; it may give a different
# layout, whose models would then fail the rebuilt check.
THREADS     ?= 12

# Libraries
LIB_DIR     := $(PLATFORM)/lib/NLDM
TECH_LEF    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
VT_LIST     := L R
SLVT_LIMIT  := 35
lib_files    = $(foreach vt,$(VT_LIST),\
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS   := $(call lib_files,SS)
FAST_LIBS   := $(call lib_files,FF)
CELL_LEFS   := $(foreach vt,$(VT_LIST),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Timing repair from placement on may also use SLVT cells, which synthesis leaves out
REPAIR_VT   := SL
repair_files = $(foreach vt,$(REPAIR_VT),\
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
REPAIR_SLOW_LIBS := $(call repair_files,SS)
REPAIR_FAST_LIBS := $(call repair_files,FF)
REPAIR_LEFS := $(foreach vt,$(REPAIR_VT),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_TCL      := $(PLATFORM)/setRC.tcl
TRACKS_TCL  := $(PLATFORM)/openRoad/make_tracks.tcl

# Synthesis
# DFFHQx4 has no scan twin, so flops must map to DFFHQN
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Repair from global route on may size the scan flops within SDFH, whose x1 drives too weakly for some QN nets.
# Earlier, each resized scan flop made the timer rebuild the Steiner trees of the unbuffered clock and scan-enable
# nets, 12,331 pins each, and placement's repair_design ran for over 15 minutes instead of one.
REPAIR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
DFF_LIB     := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ABC_SCRIPT  ?= $(FLOW_HOME)/scripts/abc_speed.script
ADDER_MAP   := $(PLATFORM)/../common/lcu_kogge_stone.v
KEEP_MODULES := csi_lane
SYNC_MODULES := csi_sync csi_reset_sync

# Floorplan
# Outline fixed at RTL freeze (um): 53% starting utilization of the frozen netlist gave this core, 3:2 upright,
# its width on the 0.432 um site and M5 grid and its height on the 2.16 um row grid, with 2.16 um around it
DIE_AREA      := 0 0 246.672 369.360
CORE_AREA     := 2.16 2.16 244.512 367.200
TALL_CORE_MIN := 340
STRIP_WIDTH   := 16
CHANNEL_WIDTH := 16
# Placement density in the channels between store columns (%)
CHANNEL_DENSITY := 20
MACRO_HALO    := 2
# Rows stop this far from each memory's side edges (um), so that the router reaches the pins on those edges past
# free tracks: with rows up to 20 nm from the pin edge, route-8 left an M2 spacing violation against a memory's
# obstruction there. 16 sites keep rows in a 16 um channel over the 14 um short-row limit.
MACRO_HALO_X  := 0.864
TAP_CELL      := TAPCELL_ASAP7_75t_L
TAP_DISTANCE  := 25
PIN_LAYERS    := M4 M5
# The abstract whose signal pins the placed pins must equal
RELEASED_ABSTRACT := views/$(DESIGN).lef
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Placement
PLACE_DENSITY     := 0.60
# Port registers sit in fences along the west and east edges, a band of pins each (um): a register at the far corner
# of a fence is 2.16 um of margin, PORT_DEPTH and PORT_BAND from its pin, inside the 20 um reach target
PORT_BAND         := 8
PORT_DEPTH        := 8
PLACE_TIMING_DRIVEN := 0
# Repair builds trees for wide nets above this fanout, where slew repair alone strings buffers in series
MAX_FANOUT        := 24
# Slew and capacitance repair aims this many percent under the limits: at 0, a buffer on 24 pins spread over
# 85 um met the 320 ps limit at its output and reached 513 ps at its farthest load (place-7)
SLEW_MARGIN       := 20
CAP_MARGIN        := 20
SETUP_MARGIN      := 0
HOLD_MARGIN       := 20
CLOCK_WIRE_LAYER  := M5

# Scan
SCAN_CHAINS_CLK  := 7
SCAN_CHAINS_HCLK := 1
SCAN_BALANCE_PCT := 10

# Floorplan checks
CHECK_UTIL_MIN      := 50
CHECK_UTIL_MAX      := 60
CHECK_INPUT_REACH   := 20
CHECK_OUTPUT_REACH  := 20
