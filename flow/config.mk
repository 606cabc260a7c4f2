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
# After the tree, each chain ends on a cell whose clock arrives near the mean
# on global routes, chosen within 30 um of the port's buffer, and its leaf
# runs go from the latest arrival to the earliest.
export HCE_SCAN_END_WINDOW = 10
export HCE_SCAN_END_REACH = 30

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
# The builder sizes each cell to its load from the list. With BUFx8 at the
# smallest and the fast BUFx12f and BUFx16f, the tree buffers took 5.1 of
# hce_c8's 23.0 mW of standard-cell power. The list reaches down to BUFx4 and
# leaves out the fast cells below the root, whose inputs load their drivers
# twice as much. The leaves aim at a slew of 50 ps, against the sign-off's
# 60 ps. A BUFx12 root and 55 ps (run 29) gave no better power estimate and a
# wider spread in hce_c8.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                  -root_buf BUFx16f_ASAP7_75t_R -max_skew 74 -sink_clustering_max_diameter 40 -max_slew 50
# Hold repair keeps a guard band over the 8 ps uncertainty of the constraints.
# From the global routes to the routed extraction, the hold slack of 95% of
# hce_c8's endpoints fell by no more than 2.0 ps (run 25), so the repair after
# the tree, which runs on global routes, keeps 3 ps. The flow's own repair
# after global routing makes none. The ECO stage repairs what is left on the
# routed extraction to 12 ps at SRAM inputs and 6 ps elsewhere: on release
# 1.2.1's final layouts the sign-off's extraction, with 8% less wire
# capacitance, read hold at FF up to 10.9 ps worse on SRAM inputs and 4.2 ps
# on registers among the ends that this stage left under 20 ps, and the
# sign-off's timer up to 1.0 ps worse than the router's on the same
# extraction (runs/hold_gap_run36.rst).
export HOLD_SLACK_MARGIN = 3
export HCE_ECO_HOLD_MARGIN = 6
export HCE_ECO_SRAM_HOLD_MARGIN = 12
# Setup slack kept by the power recovery on the routed layout, above the 30 ps
# of uncertainty: release 1.1 signed off at +43.4 ps (hce_c8) and +64.5 ps
# (hce), about 6 ps above the ECO stage's own figure. A recovery that ends under
# its margin is taken back whole and tried again at the next one.
export HCE_RECOVER_MARGINS = 50 55
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
# Repairs keep 20 ps of setup in hand. With none, the routed setup slack of
# the same tree came out 14 ps lower (runs/r08_clock_tree_causes.rst).
export SETUP_SLACK_MARGIN = 20

# Clock gates with more than 8 registers get the stronger cell before the tree.
export HCE_CLOCK_GATE_CELL = ICGx3_ASAP7_75t_R
export HCE_CLOCK_GATE_FANOUT = 8
# Clock gates split where their registers spread wider than 60 um, which
# leaves each part about one or two leaves of the tree
export HCE_GATE_REACH = 60
export HCE_GATE_LEAST = 8

# SRAM clocks: a buffer at the foot of each macro's channel, on the tree net
# that brings the SRAM 30 ps ahead of the registers that feed it (a first guess
# of 110 ps for the buffer and its wire up the channel), then three rounds on
# global routes that move the tap until the worst hold slack at the SRAM's
# inputs reaches 40 ps at the fast corner, where the tree's cells take 0.55 of
# their slow delay. Where the registers behind the SRAM's outputs can't spare
# that much at the slow corner, both sides are left the same slack. Detailed
# routing moved an SRAM's input hold by up to 20 ps from its global route. No
# SRAM comes more than 120 ps ahead of its registers, and a tap lies within 100 um.
export HCE_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export HCE_SRAM_CLOCK_LEAD = 30
export HCE_SRAM_CLOCK_DELAY = 110
export HCE_SRAM_CLOCK_REACH = 100
export HCE_SRAM_CLOCK_ROUNDS = 3
export HCE_SRAM_HOLD_AIM = 40
export HCE_SRAM_FAST_SHARE = 0.55
export HCE_SRAM_CLOCK_MOST_LEAD = 120
# Hold cells are the RVT delay cells and buffers. LVT and SLVT buffers leak
# far more, and release 1.1's 331 SLVT hold buffers leaked more than all its
# RVT cells together.
export HCE_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HCE_HOLD_DONT_USE = BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL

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
    $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/scan_reset.tcl $(FLOW_DIR)/hold_repair.tcl $(HCE_PNR_HOOKS)
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt_prepare.tcl $(HCE_PNR_HOOKS)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/6_report.log: $(FLOW_DIR)/final_prepare.tcl
.DEFAULT_GOAL :=
