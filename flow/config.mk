# ====================================================================
# config.mk   ORFS settings for the feq block
# ====================================================================

FEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FEQ_FLOW := $(FEQ_ROOT)/flow

export DESIGN_NAME     = feq
export DESIGN_NICKNAME = feq
export PLATFORM        = asap7

# --------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------

FEQ_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FEQ_ROOT)/design.json"))["files"]))')

export VERILOG_FILES      ?= $(addprefix $(FEQ_ROOT)/,$(FEQ_SOURCES))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(FEQ_ROOT)/constraints/feq_func.sdc
export FEQ_SDC             = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# --------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT    = LVT RVT SLVT

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

export SYNTH_SCRIPT            = $(FEQ_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 889

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# Outline fixed at RTL freeze (406b3b3). The scan netlist of that RTL has
# 9,793.4 um2 of standard cells and 5,617.9 um2 of macros, which fill 52%
# of a 1.25:1 core of this size, rounded up to whole rows and sites.
export FEQ_CORE_WIDTH      = 192.726
export FEQ_CORE_HEIGHT     = 154.170
export FEQ_UTILIZATION     = 0.52
export FEQ_ASPECT          = 1.25
export FEQ_CORE_MARGIN     = 2.16
export FEQ_CHANNEL         = 17.0
export FEQ_PIN_STRIP       = 5.0
export FEQ_KEEPOUT         = 18.0

export PRE_FLOORPLAN_TCL   = $(FEQ_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FEQ_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(FEQ_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(FEQ_FLOW)/floorplan_check.tcl

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FEQ_FLOW)/stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FEQ_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(FEQ_FLOW)/place_check.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS   ?= 0

# --------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------

# Repair runs in the post-CTS hook, once the SDC has been read against the
# built tree. Hold is repaired at the fast corner and setup at the slow one.
export PRE_CTS_TCL            = $(FEQ_FLOW)/cts.tcl
export POST_CTS_TCL           = $(FEQ_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# FEQ_TREE_STITCH = 1 (release 1.2) restitches the scan chains along the
# tree after the clock fix and repairs hold to the margins measured for that
# order: 15 ps, and 16 ps of hold uncertainty on the SRAM clock pins (8 ps
# over the SDC) until global route has been judged. Run 10 lost at most
# 11.6 ps at a scan input, 10.8 ps at a D input and 18.4 ps at an SRAM input
# to routing, and a chain neighbour on the same leaf meets hold by 13.2 ps
# or more on its own (runs/clock_hold.rst). Setup is repaired to 10 ps at
# the tree and at global route (hooks only, so the placement stays).
# FEQ_TREE_STITCH = 0 builds the layout of release 1.0.1: chains of
# placement, a 20 ps margin.
FEQ_TREE_STITCH ?= 1
export FEQ_TREE_STITCH
ifeq ($(FEQ_TREE_STITCH),1)
export HOLD_SLACK_MARGIN         = 15
export FEQ_SRAM_HOLD_UNCERTAINTY = 16
export FEQ_SETUP_MARGIN          = 10
else
export HOLD_SLACK_MARGIN         = 20
export FEQ_SRAM_HOLD_UNCERTAINTY =
export FEQ_SETUP_MARGIN          =
endif
# FEQ_LEAF_MASTER (empty: off) takes every tree buffer that drives only
# registers below a gate (FEQ_LEAF_SCOPE = gated) or anywhere (all) to
# that buffer after the tree is built (runs/clock_structure.rst).
FEQ_LEAF_MASTER ?=
FEQ_LEAF_SCOPE  ?= gated
export FEQ_LEAF_MASTER FEQ_LEAF_SCOPE
export FEQ_CLOCK_LEAF_SLEW    = 40
export FEQ_PORT_SKEW_TARGET   = 25

# Long tree wires get repeaters every 40 um, so that upper nets do not
# reach far buffers with slow edges (runs/clock_tree.rst).
export CTS_BUF_DISTANCE       = 40

# Repair aims below Liberty's 320 ps slew limit, since routed wires slow
# the edges that placement estimates (up to 335.5 ps at FF on the first
# routed layout, runs/first_route.rst).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
export FEQ_MAX_FANOUT         = 64
export PRE_RESIZE_TCL         = $(FEQ_FLOW)/resize.tcl

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL  = $(FEQ_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FEQ_FLOW)/route_check.tcl

# Worst slacks at global route below which the run stops, in ps
export FEQ_ROUTE_SETUP_LIMIT = -40
export FEQ_ROUTE_HOLD_LIMIT  = -5

# --------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------

# A port register may lie 44.4 ps (5% of the period) from the mean clock
# arrival. One that routing leaves more than 40 ps late gets SLVT twins of
# the clock buffers above it on the routed database.
export POST_DENSITY_FILL_TCL = $(FEQ_FLOW)/eco_port_skew.tcl
export FEQ_ECO_PORT_SKEW     = 40

# --------------------------------------------------------------------
# Final report
# --------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FEQ_FLOW)/final.tcl
export POST_FINAL_REPORT_TCL = $(FEQ_FLOW)/final_timing.tcl
