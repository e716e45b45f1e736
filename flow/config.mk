# ==============================================================================
# config.mk : ORFS settings for tweed_tdec on ASAP7
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = tweed_tdec
export DESIGN_NICKNAME = tweed_tdec

TDEC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TDEC_ROOT := $(abspath $(TDEC_FLOW)/..)
TDEC_RTL  ?= $(TDEC_ROOT)/rtl
TDEC_KIT   = $(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------------------
export VERILOG_FILES = $(TDEC_RTL)/tdec_pkg.sv \
                       $(sort $(filter-out %/tdec_pkg.sv,$(wildcard $(TDEC_RTL)/*.sv)))
export SDC_FILE      = $(TDEC_ROOT)/constraints/tweed_tdec_flow.sdc

# SRAM macros, typical views only
TDEC_MACROS            = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(TDEC_MACROS),$(TDEC_KIT)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TDEC_MACROS),$(TDEC_KIT)/lib/NLDM/$(macro).lib)

# The kit's fakeregfile has no GDS view, so the merge must accept it empty.
# The merge reads the setting as one regular expression.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Core clock period
# ------------------------------------------------------------------------------
# One layout serves both grades, so every stage builds, repairs and reports at
# the 1.0 GHz grade's period. The functional constraints read it from the
# environment, and only the flow's own sessions get it from here. The
# sign-off of each grade sets its own period.
export TDEC_CORE_PERIOD_PS ?= 1000

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT

# abc's delay model has no wires, so at the period itself it rebuilt the low
# adds of walk stage T as carry chains that missed 1.0 ns once placed. Its
# target is therefore 200 ps under the period.
export ABC_CLOCK_PERIOD_IN_PS = 800

# The stock full and half adders are too slow for the core clock
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline of RTL freeze (54% of release 1.0's core), kept by every
# release. The placer's density target of 0.62 needs the cells and macros
# under 60% of the core.
export TDEC_DIE_WIDTH       = 200.448
export TDEC_DIE_HEIGHT      = 160.380
export TDEC_ASPECT          = 1.25
export TDEC_MAX_UTILIZATION = 60
export TDEC_WEST_STRIP  = 22
export TDEC_MACRO_HALO  = 2

export PRE_FLOORPLAN_TCL   = $(TDEC_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TDEC_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X   = $(TDEC_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(TDEC_MACRO_HALO)
export PDN_TCL             = $(TDEC_FLOW)/pdn.tcl

# ------------------------------------------------------------------------------
# Pins and placement
# ------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(TDEC_FLOW)/pin_place.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export TDEC_PIN_TRACKS      = 2
export PLACE_DENSITY        = 0.62

# After global placement the return stacks turn to face their logic and the
# scan chains are stitched by location
export POST_GLOBAL_PLACE_TCL = $(TDEC_FLOW)/post_global_place.tcl
export TDEC_SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L

# Buffers added by placement and repair join the supply nets
export POST_DETAIL_PLACE_TCL = $(TDEC_FLOW)/supply_connect.tcl

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
