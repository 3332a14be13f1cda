# ==============================================================================
# config.mk                     ORFS settings for recanati_tr on ASAP7
# ==============================================================================

FLOW_DIR                 := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR              := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME        = recanati_tr
export DESIGN_NICKNAME    = recanati_tr
export PLATFORM           = asap7

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
# The netlist comes from the project's own synthesis step (see the Makefile).
export SYNTH_NETLIST_FILES = $(NETLIST)
export VERILOG_FILES       = $(NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/func_1200.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS            = slow fast

# The SRAM master comes from the project's Makefile, which sets it for each
# configuration.
ifeq ($(SRAM_MACRO),)
$(error SRAM_MACRO is not set: run the flow through the project's Makefile)
endif
SRAM_VIEWS                = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_LIBS    = $(SRAM_VIEWS)
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export START_UTILIZATION  = 0.54
export OUTLINE_ASPECT     = 1.5

# Core width and height in um, fixed at RTL freeze from 54% of the area then
export FROZEN_CORE        = 150.012 99.360
export SRAM_CHANNEL       = 8.0
export MACRO_HALO         = 1.08

# SRAM rows as edge:stems west to east, each pair of stems one facing pair
export SRAM_ROWS          = north:p0,t0,t1,t2 south:p1,t3,t4,t5

# Pin spans are fixed with the outline. They follow the SRAM blocks of the
# floorplan at RTL freeze: macro width and height, channel and halo in um.
export PIN_FRAME          = 16.72 42.0 8.0 1.08

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl

# Small buffers and a 55 ps slew aim below every gate, against sign-off's
# 60 ps at TT on clock pins: the tree draws a fifth less than with BUFx12f
# and BUFx16f at 40 ps (run r20), for a skew of about 33 ps at SS.
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
                                -root_buf BUFx8_ASAP7_75t_L -max_slew 55 -max_skew 25

# Timing is repaired in the hook, once the constraints see the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export CLOSURE_SDC            = $(SDC_FILE)

# Every fakeram input needs about 50 ps of hold at each corner, on top of this.
export HOLD_SLACK_MARGIN      = 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_post.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
