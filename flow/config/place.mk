# Coucal-HA placement settings

# Density screens
# A0's global placement may fill the south strip (below the macro row, y 0 to
# 48 um) to 55% at most. The tracker's entries there are placed bit-sliced,
# so their match logic needs more east-west tracks than the strip has at the
# placer's uniform density: run 037's route filled M2, M4 and M6 beyond 85%
# of the global route's capacity in 19 bins of 12 um, and two passes of the
# detailed router left 19,792 violations, 14,207 of them in the tracker
# (runs 038 and 039). With this screen, the same two passes left 10,252
# and the gate found seven bins over 85% (run 040, E7). Screens over the
# tracker's patch alone moved the shortage to their edges (runs 039 and
# 040). The screen is lifted after the global placement (place_stitch.tcl).
# The rest of the core, chiefly the macro row's channels, then takes what
# the strip gives up: the placer raises its target density to the free
# area's utilization (0.88 in run 040's E7, placed with PLACE_DENSITY 0.72 in
# floorplan.mk, as the flow now is).
# Each revision's screens are in place-REVISION.mk, so that a change for one
# revision leaves the other's placement standing.
export PRE_GLOBAL_PLACE_TCL = $(COUCAL_ROOT)/flow/scripts/place_screen.tcl
include $(COUCAL_ROOT)/flow/config/place-$(REVISION).mk

# Scan stitching, after the screens are lifted
export POST_GLOBAL_PLACE_TCL = $(COUCAL_ROOT)/flow/scripts/place_stitch.tcl
