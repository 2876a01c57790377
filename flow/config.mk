# Coucal-HA design configuration

COUCAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design and revision
REVISION ?= a0

export DESIGN_NAME     = coucal_ha
export DESIGN_NICKNAME = coucal_ha
export PLATFORM        = asap7
export FLOW_VARIANT    = $(REVISION)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(COUCAL_ROOT)/rtl/*.sv))
ifeq ($(REVISION),b0)
export VERILOG_DEFINES    = -D COUCAL_READ_COMBINE
endif

# Logic maps to LVT. RVT is loaded for the clock-gate cells that the RTL
# instantiates, and make.mk bars its logic cells.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT
export ADDER_MAP_FILE =
# FSM extraction is left out: it ran for more than 20 minutes on the bank
# and tracker state without ending, and the RTL's encodings are kept.
export SYNTH_ARGS     = -noabc -nofsm
export ABC_AREA       = 0

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
# The flow reads the functional SDC with scan_en and test_mode left free, so
# that the shift paths get hold repair as well.
export SDC_FILE        = $(COUCAL_ROOT)/constraints/func.sdc
export COUCAL_FUNC_SDC = $(SDC_FILE)
export TEST_PORTS_FREE = 1

# Floorplan
# A0 derives the outline from its synthesized area at 51% utilization. B0
# keeps that outline, which the A0 floorplan writes to outline.mk, and lands
# near 55% in it.
export UTILIZATION_TARGET = $(if $(filter b0,$(REVISION)),55,51)
export OUTLINE_ASPECT     = 1.5
ifeq ($(REVISION),b0)
include $(OUTLINE_FILE)
endif
export PRE_FLOORPLAN_TCL   = $(COUCAL_ROOT)/flow/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(COUCAL_ROOT)/flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(COUCAL_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(COUCAL_ROOT)/flow/scripts/pdn.tcl

# Placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(COUCAL_ROOT)/flow/scripts/scan_stitch.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COUCAL_ROOT)/flow/scripts/post_cts.tcl
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN      = 10

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Run time
export NUM_CORES = 4
