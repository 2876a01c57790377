# Coucal-HA floorplan settings

# The floorplan stage already reads the density, the routing layers and the
# repair margins, so they are kept here although later stages use them more.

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
# Both revisions place the deferred-queue pair west, clear of bank 1's first
# SRAM. Centred, the pair ran under that SRAM's west edge, and B0's east-west
# wires overflowed the few M2 and M4 tracks left there (run 027); A0 took the
# same place in run 030.
export DEFER_PLACEMENT     = west
export PDN_TCL             = $(COUCAL_ROOT)/flow/scripts/pdn.tcl

# Placement density
# Below what the screen over the south strip leaves (place.mk), so the
# placer sets the density itself (0.88 in run 040's E7).
export PLACE_DENSITY = 0.72

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair margins
# Every slew and capacitance repair aims 25% under Liberty's limits. On run
# 012 the extracted wires carried 18% more capacitance than the global
# route's estimate over the block, and 28% more on the nets that then missed
# the 320 ps slew limit at the slow corner, with the same length and
# resistance.
export SLEW_MARGIN       = 25
export CAP_MARGIN        = 25
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
