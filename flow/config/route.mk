# Coucal-HA routing settings

# Clock layers
# The clock nets above the leaves route on M6 and M7, as the plan has it.
# Global routing gives the layer range to clock nets that drive no register
# clock pin; the leaf nets take the signal layers.
export MIN_CLK_ROUTING_LAYER = M6
# The global router's capacity is set again ahead of global routing, so
# that placement keeps the platform's figures. The flow's own repair after
# the route is skipped: post_global_route.tcl repairs slew and capacitance,
# balances the trunk on the routed wires and only then repairs timing, so
# that the clock edges which the balance moves are known to the timing
# repair (runs 031 and 032 lost 70 and 85 ps of setup with the balance
# after the repair). It then reports the clock on the routed wires.
export PRE_GLOBAL_ROUTE_TCL     = $(COUCAL_ROOT)/flow/scripts/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL    = $(COUCAL_ROOT)/flow/scripts/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR  = 1
# Global routing capacity
# Run 014's shares. The shares calibrated on run 014's violation patch (run
# 018) leave 28% less horizontal capacity, and the netlist of run 022
# overflows 7,322 times under them, over the SRAMs and across the south
# strip, so they cannot serve as the gate. A route without overflow at these
# shares goes to detailed routing, whose result decides.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.25 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10
# The route finishes with overflow, so that the stage writes its database
# and congestion report, and make.mk stops the flow on any overflow there.
# The timing-critical tenth of the nets, and the clock nets, are routed
# with the layers' resistance in the cost (resistance-aware routing), so
# that long critical wires and the trunk take the upper layers. The router's
# layer assignment otherwise favours the lower layers: a fresh global route
# of run 034's end database put two 30 to 45 fF wires of the worst path on
# the resistive layers, 160 ps each, and the trunk's western wire went
# below M6 in run 033.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion \
                           -critical_nets_percentage 10
export ENABLE_RESISTANCE_AWARE = 1
# Wire capacitance of the estimate, as a factor on the platform's layer figures
# On run 014 the extraction gave 9 to 15% more wire capacitance than the
# global route's estimate on nets above 2 fF, which carry the delay. On run
# 041's route the extraction gave 1.123 times a fresh global route's wire
# capacitance over the 13,707 nets above 2 fF (runs/route_calibrate.tcl).
export LAYER_CAPACITANCE_FACTOR = 1.12
# Gate ahead of detailed routing
# No 12 um bin may fill M2, M4 and M6 together beyond this share of the
# global route's capacity at the shares above. The share was first set at
# 85% from two router passes on two routes of A0, where bins at 85% or more
# held a median of about 600 violations and bins below it 121 or fewer (run
# 039). Two passes show how fast the router starts, not whether it ends:
# run 041's route had seven bins over 85%, the fullest at 91.3%, and the
# detailed router ended with no violation. The gate now stands just above
# the fullest bin seen to route clean. Run 037's route, at 96.2% in its
# fullest bin, left twice run 041's violations after two passes and was
# never routed to the end.
export ROUTE_BIN_USAGE_LIMIT = 0.92
