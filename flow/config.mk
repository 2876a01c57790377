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
# instantiates, and make.mk bars its logic cells. SLVT is loaded for the clock
# tree alone: make.mk bars it everywhere, and post_cts.tcl moves the tree's
# buffers and gates onto it.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
# FSM extraction is left out: it ran for more than 20 minutes on the bank
# and tracker state without ending, and the RTL's encodings are kept.
# -nordff leaves the ingress buffer reads asynchronous, as the RTL has them.
# Otherwise the memory pass copies each read pointer into an address register
# with no name, which the rtl check cannot pair with the RTL.
export SYNTH_ARGS     = -noabc -nofsm -nordff
export SYNTH_CANONICALIZE_TCL = $(COUCAL_ROOT)/flow/scripts/keep_registers.tcl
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
# floorplan.tcl derives an outline from the synthesized area at the target
# utilization when none is given. The outline that A0 gave is frozen with the
# RTL in outline.mk, so both revisions share it and B0 lands near 55% in it.
export UTILIZATION_TARGET = $(if $(filter b0,$(REVISION)),55,51)
export OUTLINE_ASPECT     = 1.5
include $(COUCAL_ROOT)/flow/outline.mk
export PRE_FLOORPLAN_TCL   = $(COUCAL_ROOT)/flow/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(COUCAL_ROOT)/flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(COUCAL_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(COUCAL_ROOT)/flow/scripts/pdn.tcl

# Placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(COUCAL_ROOT)/flow/scripts/scan_stitch.tcl

# Electrical repair
# Every slew and capacitance repair aims 25% under Liberty's limits. On run
# 012 the extracted wires carried 18% more capacitance than the global
# route's estimate over the block, and 28% more on the nets that then missed
# the 320 ps slew limit at the slow corner, with the same length and
# resistance.
export SLEW_MARGIN = 25
export CAP_MARGIN  = 25

# Clock tree
# pre_cts.tcl buffers the clock at its pin, splits the large clock gates and
# takes the SRAM clock pins off the tree; post_cts.tcl hangs those on the
# register tree, each through a buffer of its own, and repairs timing.
export PRE_CTS_TCL            = $(COUCAL_ROOT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COUCAL_ROOT)/flow/scripts/post_cts.tcl
# Clock wires are estimated as M6, where global routing puts the clock nets
# above the leaves.
export CLOCK_WIRE_LAYER       = M6
export CLOCK_INPUT_CELL       = BUFx24_ASAP7_75t_L
# Each copy of a clock gate drives its group of registers directly, so the
# gate is the small ICGx5: its clock pin loads the tree with 2.2 fF against
# 5.9 fF for ICGx4DC, at half the area, and with a dozen registers on its
# output it is about 6 ps slower at the slow corner.
export CLOCK_GATE_CELL        = ICGx5_ASAP7_75t_L
export CLOCK_GATE_SINKS       = 12
export CLOCK_GATE_REACH       = 40
export CLOCK_MACRO_REACH      = 30
export CLOCK_MACRO_BUFFER     = BUFx12f_ASAP7_75t_SL
# The arguments replace the flow's defaults, so those are repeated. The tree
# builder gives the clock gates a tree of their own and clusters them as it
# does macros, four to a buffer within up to 168 um. The gates now stand
# among their registers (565 of them in run 015), and eight to a buffer
# within 40 um halves the buffers of that tree and keeps its leaf wires short.
export CTS_ARGS               = -sink_clustering_enable -balance_levels -repair_clock_nets \
                                -root_buf BUFx24_ASAP7_75t_L \
                                -buf_list "BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
                                -macro_clustering_size 8 -macro_clustering_max_diameter 40
export CLOCK_INSERTION_LIMIT  = 350
export CLOCK_SKEW_LIMIT       = 80
export SLVT_SHARE_LIMIT       = 28
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN      = 10

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# The clock nets above the leaves route on M6 and M7, as the plan has it.
# Global routing gives the layer range to clock nets that drive no register
# clock pin; the leaf nets take the signal layers.
export MIN_CLK_ROUTING_LAYER = M6
# The global router's capacity is set again ahead of global routing, so
# that placement keeps the platform's figures. After the route's timing
# repair, post_global_route.tcl repairs slew and capacitance once more and
# reports the clock on the routed wires.
export PRE_GLOBAL_ROUTE_TCL     = $(COUCAL_ROOT)/flow/scripts/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL    = $(COUCAL_ROOT)/flow/scripts/post_global_route.tcl
export ROUTING_LAYER_ADJUSTMENTS = M2 0.25 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(COUCAL_ROOT)/flow/scripts/upper_mesh_rc.tcl
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY      = fakeram.*

# Run time
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
