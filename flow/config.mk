# Dresden-HCE layout settings for the ORFS flow

# hce, or its derivative hce_c8 at eight contexts, from the project Makefile
HCE_DESIGN ?= hce
export DESIGN_NAME = $(HCE_DESIGN)
export DESIGN_NICKNAME = $(HCE_DESIGN)
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# netlist and constraints, staged by the project Makefile
export SYNTH_NETLIST_FILES = $(FLOW_DIR)/hce.v
export SDC_FILE = $(FLOW_DIR)/hce.sdc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis maps to all three flavours with RVT as the base, so the flow reads
# the LVT and SLVT views too. The first flavour gives flops and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT

# corners: slow for setup, fast for hold
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, and the platform sets this list with a plain
# assignment, so override it here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# floorplan
export HCE_DIE_RATIO = 1.4
export HCE_CORE_MARGIN = 2.0
export HCE_UTILIZATION = 0.52

# outline fixed at each product's freeze, from 52% and 1.4:1 at its freeze netlist
ifeq ($(HCE_DESIGN),hce)
export HCE_DIE_WIDTH = 270.270
export HCE_DIE_HEIGHT = 193.050
endif
ifeq ($(HCE_DESIGN),hce_c8)
export HCE_DIE_WIDTH = 289.548
export HCE_DIE_HEIGHT = 206.820
endif
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# pins
export HCE_PIN_ORDER = $(FLOW_DIR)/pin_order.txt
export HCE_INGRESS_SHARE = 0.45
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl

# scan
export HCE_SCAN_CHAINS = 16
export HCE_PORT_BUFFER = BUFx2_ASAP7_75t_R A Y
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# After the tree, each chain of hce_c8 ends on a cell whose clock arrives
# within 10 ps of the mean, chosen within 30 um of the port's buffer: the
# stitched end of its chain 15 sat 51 ps after the mean at the slow corner,
# over the port skew limit of 50 ps (runs/r13_hce_c8_release_1.1.rst). hce
# keeps the chain ends of its release 1.1 layout (43.9 ps).
ifeq ($(HCE_DESIGN),hce_c8)
export HCE_SCAN_END_WINDOW = 10
export HCE_SCAN_END_REACH = 30
endif

# macros
export HCE_MACRO_DEPTH = 84.0
export HCE_CHANNEL_WIDTH = 8.0
export HCE_PAIR_GAP = 1.0
export HCE_HALO = 1.0
export HCE_CHANNEL_DENSITY = 50
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(HCE_HALO) $(HCE_HALO)
export MACRO_ROWS_HALO_X = $(HCE_HALO)
export MACRO_ROWS_HALO_Y = $(HCE_HALO)

# power grid
export PDN_TCL = $(FLOW_DIR)/grid.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# placement repair: the scan enable tree
export POST_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl
export HCE_SCAN_ENABLE_FANOUT = 64

# clock tree
# Timing repair runs in our own hook after the tree, so that the SDC's port
# budgets are read again against the built tree. The flow unsets SDC_FILE
# before that step, so the hook finds the file under HCE_SDC.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HCE_SDC = $(FLOW_DIR)/hce.sdc
# The tree builder keeps about 63 ps of its skew limit back for what cells,
# legalizing and routing add, so a limit of 30 ps left it no room (CTS-0911).
# At 74 ps, its own estimate of a limit with room, the insertion delay fell by
# about 25 ps, and the routed setup and hold slack rose by 14 and 6 ps.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx16f_ASAP7_75t_R \
                  -max_skew 74 -sink_clustering_max_diameter 40
export HOLD_SLACK_MARGIN = 10
# Repairs keep 20 ps of setup in hand. With none, the routed setup slack of
# the same tree came out 14 ps lower (runs/r08_clock_tree_causes.rst).
export SETUP_SLACK_MARGIN = 20

# Clock gates with more than 8 registers get the stronger cell before the tree.
export HCE_CLOCK_GATE_CELL = ICGx3_ASAP7_75t_R
export HCE_CLOCK_GATE_FANOUT = 8

# SRAM clocks: a buffer at the foot of each macro's channel, on the tree net
# that brings the SRAM 30 ps ahead of the registers that feed it (a first guess
# of 110 ps for the buffer and its wire up the channel), then three rounds that
# move the tap until the worst hold slack at the SRAM's inputs reaches 20 ps at
# the fast corner, where the tree's cells take 0.55 of their slow delay. No SRAM
# comes more than 120 ps ahead of its registers, and a tap lies within 100 um.
export HCE_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export HCE_SRAM_CLOCK_LEAD = 30
export HCE_SRAM_CLOCK_DELAY = 110
export HCE_SRAM_CLOCK_REACH = 100
export HCE_SRAM_CLOCK_ROUNDS = 3
export HCE_SRAM_HOLD_AIM = 20
export HCE_SRAM_FAST_SHARE = 0.55
export HCE_SRAM_CLOCK_MOST_LEAD = 120
export HCE_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl

# Stage inputs. The project Makefile copies each file here only when its
# content changes, so these dates follow content and not checkouts.
FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_DIR)/config.mk $(FLOW_DIR)/hce.v $(FLOW_DIR)/hce.sdc
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/layers.tcl \
    $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pin_order.txt $(FLOW_DIR)/scan_swap.tcl
$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/macros.tcl
$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/grid.tcl
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_reset.tcl
$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_DIR)/scan_enable.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts_prepare.tcl $(FLOW_DIR)/cts_finish.tcl \
    $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/scan_reset.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/6_report.log: $(FLOW_DIR)/final_prepare.tcl
.DEFAULT_GOAL :=
