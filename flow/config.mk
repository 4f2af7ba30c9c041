# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for bpm_tile
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow
KIT_DIR      := $(FLOW_HOME)/platforms/asap7

# ---- design
export DESIGN_NAME     = bpm_tile
export DESIGN_NICKNAME = bpm_tile
export PLATFORM        = asap7
export PLATFORM_HOME  ?= $(PROJECT_ROOT)/build/platform

export VERILOG_FILES  ?= $(PROJECT_ROOT)/rtl/bpm_pkg.sv \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                         $(filter-out %/bpm_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES += $(FLOW_DIR)/blackboxes.sv
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE   = $(PROJECT_ROOT)/constraints/func.sdc

# ---- macros
MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)

# ---- libraries and corners
# The first threshold voltage named gives the flops and the clock buffers.
# Synthesis and placement run at the slow corner alone. From the clock tree
# on, the Makefile adds the fast corner (CORNERS = slow fast).
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---- synthesis
# The nine top-level units stay modules of their own (synth_keep.tcl), so
# that their cells keep the unit's name, and nothing else is kept. The stock
# adder map (FAx1, HAxp5) gives slow carry chains at the slow corner. Without
# it, and with the first ABC pass left out, ABC maps the adders for delay.
export SYNTH_HDL_FRONTEND       = slang
export SYNTH_HIERARCHICAL       = 1
export SYNTH_CANONICALIZE_TCL   = $(FLOW_DIR)/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE  = 1000000000
export SYNTH_ARGS               = -noabc
export ADDER_MAP_FILE           =
export SYNTH_REPEATABLE_BUILD   = 1
export ABC_CLOCK_PERIOD_IN_PS   = 1162.574

# ---- floorplan
include $(FLOW_DIR)/outline.mk
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS          = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO        = 2 2
# The tap step cuts the rows this far around every macro, which is the
# keep-out of the macro edges and their pin access.
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export TNS_END_PERCENT         = 100

# ---- placement
export PLACE_DENSITY                   = 0.60
export GPL_TIMING_DRIVEN               = 1
export GPL_ROUTABILITY_DRIVEN          = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL           = $(FLOW_DIR)/place.tcl

# ---- clock tree
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN       = 20

# ---- reports
export SKIP_REPORT_METRICS     = 1
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/layer_rc.tcl
