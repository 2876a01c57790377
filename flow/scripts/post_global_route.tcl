# After global routing
# The flow's own repair after the route is skipped (SKIP_INCREMENTAL_REPAIR),
# and this hook runs it in another order: slew and capacitance, then the
# trunk balance on the routed wires, then setup and hold, so that the timing
# repair sees the clock edges that the balance has moved.

proc report_stage_slack {step} {
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  puts [format "Global route stage, %s: setup WNS %.1f ps, TNS %.2f ns (slow), hold WNS %.1f ps (fast)" \
    $step $setup [expr {$tns / 1000.0}] $hold]
}

# Route changed nets as the first route did (route.mk)
proc route_resistance_aware {} {
  if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1} {
    return -resistance_aware
  }
  return {}
}

# Repair slew and capacitance on the route, and timing
proc repair_electrical {name} {
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}[route_resistance_aware] -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$name.rpt
  set_case_analysis 0 [get_ports test_mode]
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
proc repair_route_timing {name} {
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}[route_resistance_aware] -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$name.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Repair slew and capacitance
# Test mode is freed for this repair: the flow holds it low, the resizer
# leaves a constant net alone, and sign-off checks its slew all the same.
estimate_parasitics -global_routing
report_stage_slack "after the route"
repair_electrical repair_design
report_stage_slack "after the electrical repair"

# Balance the trunk on the routed wires
# The global route slows the trunk's wires unevenly where the layers they
# are given are full: on run 030's route one half of the trunk reached its
# branch buffers 39 ps after the other. The group and branch buffers are
# sized again on the route's parasitics, and their nets routed again.
source [file join [file dirname [info script]] clock_balance.tcl]
lassign [find_trunk_groups] trunk_groups trunk_branches
set ::clock_pins [clock_pin_map]
global_route -start_incremental
balance_branches $trunk_groups [trunk_group_sizes] group_middle $::env(CLOCK_TRUNK_TOLERANCE) 10 \
  {estimate_parasitics -global_routing}
balance_branches $trunk_branches [trunk_sizes] tap_middle $::env(CLOCK_TRUNK_TOLERANCE) 10 \
  {estimate_parasitics -global_routing}
detailed_placement
global_route -end_incremental {*}[route_resistance_aware] -congestion_report_file $::env(REPORTS_DIR)/congestion_post_trunk_balance.rpt
# A timing repair right after cells resized by the database stops at once
# with EST-0104 (inconsistent parasitics state), whether the resize is made
# by swapMaster or replace_cell, and inside or outside an incremental route.
# An estimate from the placement and then one from the route again clears
# that state (three short sessions on the tree stage's database, run 033).
estimate_parasitics -placement
estimate_parasitics -global_routing
report_stage_slack "after the trunk balance"

# Repair setup and hold on the balanced clock
# The nets that the timing repair makes are routed only after it, and on
# the route some of them break the slew limit: run 033 ended its timing
# repair at -59.0 ps and read -193.7 ps with 182 pins over the slew limit
# once they were routed. Slew and capacitance are therefore repaired again
# on the route, and timing once more after that.
repair_route_timing repair_timing
report_stage_slack "after the timing repair"
repair_electrical repair_design_2
report_stage_slack "after the second electrical repair"
repair_route_timing repair_timing_2
report_stage_slack "after the second timing repair"
repair_electrical repair_design_3
report_stage_slack "after the third electrical repair"

# Route every net afresh and repair on that route
# The repairs above route only the nets that they change, among the stored
# routes. On run 041 the stage ended at +0.4 ps on those routes, a fresh
# global route of the same netlist read -62.6 ps (route_calibrate.tcl at
# the fitted capacitance factor), and the extraction after detailed routing
# -98.7 ps: the repaired nets' incremental routes were the optimistic part.
# The whole netlist is therefore routed once more as the first route was,
# and repaired on that route.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_fresh.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) {*}[route_resistance_aware]
estimate_parasitics -global_routing
report_stage_slack "after a fresh route"
repair_route_timing repair_timing_3
report_stage_slack "after the third timing repair"
repair_electrical repair_design_4
report_stage_slack "after the fourth electrical repair"

# Report what is left
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
puts "Global route repair: $slew_count pins over their slew limit, $capacitance_count over their capacitance limit"
if {$slew_count || $capacitance_count} {
  report_check_types -max_slew -max_capacitance -violators
}

# Report the slowest clock edges
# Sign-off holds these pins to 60 ps at the typical corner. The flow times
# the slow corner, where the same wires read 5 to 11% slower, so a pin
# counted here may still pass at sign-off.
set clock_slews {}
foreach pin [all_registers -clock_pins] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set slow_edges 0
foreach entry $clock_slews {
  if {[lindex $entry 0] > 60.0} { incr slow_edges }
}
puts "Global route clock: $slow_edges of [llength $clock_slews] clock pins above 60 ps at the slow corner"
foreach entry [lrange $clock_slews 0 4] {
  puts [format "  %-50s %6.1f ps" [lindex $entry 1] [lindex $entry 0]]
}

source [file join [file dirname [info script]] report_clock_grt.tcl]

# Give the trunk its spacing rule back for the detailed router
if {$::env(CLOCK_TRUNK_SPACING) > 1} {
  set trunk_rule [[ord::get_db_block] findNonDefaultRule $::env(CLOCK_TRUNK_RULE)]
  if {$trunk_rule eq "NULL"} {
    error "Global route: no rule $::env(CLOCK_TRUNK_RULE) in the database"
  }
  set trunk_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clk_(root[0-9]*|repeat_[0-9]+|node_[0-9]+|group_[0-9]+|branch_[0-9]+)$} [$net getName]]} {
      $net setNonDefaultRule $trunk_rule
      incr trunk_nets
    }
  }
  if {$trunk_nets < 3} {
    error "Global route: found only $trunk_nets trunk nets to space"
  }
  puts "Global route: $::env(CLOCK_TRUNK_RULE) given back to $trunk_nets trunk nets"
}

