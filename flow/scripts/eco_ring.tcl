# Ring node ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
source [file join [file dirname [info script]] eco_ring_edit.tcl]
eco_begin "Ring ECO"

# Time the input on its extracted wires
set before [eco_time $eco_input ${eco_stem}_input.spef]
eco_note "before: [eco_format $before]"

# Load the input with those parasitics
load_design $eco_input [file rootname $eco_input].sdc
set_propagated_clock [all_clocks]
eco_read_spef ${eco_stem}_input.spef
set violations_before [eco_violations]
if {$violations_before eq ""} {
  eco_fail "$eco_input holds no violation count of the router"
}
eco_note "loaded, [eco_format [eco_figures]], $violations_before router violations"

# Remove the fill and start the incremental route
# The wires of every net that the ECO leaves alone stay in place. The seven
# cells and their fifteen or so nets lie in the ring node at the east edge,
# and a route of the whole block again would move the worst core paths by
# tens of ps (run 045), against a setup margin of 5.1 ps.
remove_fillers
set snapshot [eco_snapshot]
eco_route_layers
log_cmd global_route -start_incremental

# Change the ring node
ring_edit

# Place the new cells with every other cell locked
eco_legalize $snapshot
eco_clear_wires $snapshot
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${eco_stem}_congestion.rpt
eco_note "global route done"

# Give the spacing rules back for the detailed router
set block [ord::get_db_block]
foreach {name rule} $::eco_rules {
  [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
}

# Route the new and touched nets among the kept wires
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
eco_detailed_route $arguments
if {![design_is_routed]} {
  eco_fail "unrouted nets after detailed route"
}
set violations_after [eco_violations]
if {$violations_after eq ""} {
  eco_fail "the router stored no violation count"
}
eco_note "detailed route done, $violations_after violations"

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd check_placement
global_connect
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${eco_stem}_antennas.log]
eco_note "filled and connected, $antennas antenna violations"

# Time the result on freshly extracted wires
set after [eco_write_unchecked]
eco_summary $before $after $violations_before $violations_after

# Keep the result only if it meets timing and routes clean
# A functional change has no input to fall back on, so any miss stops the
# stage.
set failures {}
if {$violations_after > 0} {
  lappend failures "$violations_after router violations"
}
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}
if {[dict get $after setup_wns] < 0.0} {
  lappend failures [format "setup WNS %.1f ps" [dict get $after setup_wns]]
}
if {[dict get $after hold_wns] < 0.0} {
  lappend failures [format "hold WNS %.1f ps" [dict get $after hold_wns]]
}
eco_commit $failures
