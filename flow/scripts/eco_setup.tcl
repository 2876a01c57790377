# Setup ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
eco_begin "Setup ECO"

# Time the input on its extracted wires
set before [eco_time $eco_input ${eco_stem}_input.spef]
eco_note "before: [eco_format $before]"

# Keep an input that meets setup and hold
# The stage runs this ECO twice (make.mk), and the second round has nothing
# to do once the first has closed both.
if {[dict get $before setup_wns] >= 0.0 && [dict get $before hold_wns] >= 0.0} {
  eco_keep_input "setup and hold met on the extraction" $before
}

# Load the input with those parasitics
load_design $eco_input [file rootname $eco_input].sdc
set_propagated_clock [all_clocks]
eco_read_spef ${eco_stem}_input.spef
set_dont_use $::env(DONT_USE_CELLS)
set violations_before [eco_violations]
if {$violations_before eq ""} {
  eco_fail "$eco_input holds no violation count of the router"
}
eco_note "loaded, [eco_format [eco_figures]], $violations_before router violations"

# Repair setup
# Buffer removal is left out because the incremental global router cannot
# merge the stored routes of the two nets (GRT-0703), and gate cloning
# because each clone splits a routed net.
remove_fillers
set snapshot [eco_snapshot]
eco_route_layers
eco_start_route
set arguments [list -setup -verbose -skip_buffer_removal -skip_gate_cloning \
  -max_utilization [expr {[env_var_exists_and_non_empty ECO_SETUP_UTILIZATION] ? $::env(ECO_SETUP_UTILIZATION) : 65}]]
# The repair estimates the nets it changes from their placement, which
# reads optimistic against their routed wires: on run 041's routed database
# the repair's estimate read +1.1 ps and the extraction after the route
# -30.8 ps. The repair therefore aims ECO_SETUP_MARGIN over zero, 30 ps
# unless set.
lappend arguments -setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 30}]
append_env_var arguments TNS_END_PERCENT -repair_tns 1
append_env_var arguments SETUP_MOVE_SEQUENCE -sequence 1
append_env_var arguments MATCH_CELL_FOOTPRINT -match_cell_footprint 0
eco_repair {*}$arguments
eco_note "repaired setup, estimated [eco_format [eco_figures]]"

# Repair hold as well
# Each ECO routes the whole block again (eco_route), about 45 minutes on
# run 041's database, so hold is repaired here on the same parasitics, to the
# hold ECO's margin, and one route serves both. The hold ECO then routes
# again only for misses that the new extraction still shows. Upsizing for
# setup speeds short paths too (run 014: hold fell from -2.3 to -12.4 ps).
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set hold_floor [expr {min([dict get $before hold_wns], 0.0)}]
if {[sta::worst_slack -min -corner fast] < $hold_margin} {
  set arguments [list -hold -verbose -hold_margin $hold_margin \
    -max_buffer_percent [expr {[env_var_exists_and_non_empty ECO_HOLD_BUFFER_PERCENT] ? $::env(ECO_HOLD_BUFFER_PERCENT) : 2}]]
  append_env_var arguments SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var arguments MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  eco_repair {*}$arguments
  eco_note "repaired hold to a margin of $hold_margin ps, estimated [eco_format [eco_figures]]"
}

# Legalize and route the changes
eco_legalize $snapshot
eco_clear_wires $snapshot
set violations_after [eco_route]

# Time the result on freshly extracted wires
set after [eco_write_unchecked]
eco_summary $before $after $violations_before $violations_after

# Keep the result if it is no worse
# Paths that the ECO left alone read some hundredths of a ps apart on the new
# extraction, so each limit is given half a ps.
set tolerance 0.5
set failures {}
if {$violations_after > $violations_before} {
  lappend failures "router violations rose from $violations_before to $violations_after"
}
if {[dict get $after hold_wns] < $hold_floor - $tolerance} {
  lappend failures [format "hold WNS %.1f ps below %.1f ps" [dict get $after hold_wns] $hold_floor]
}
if {[dict get $after setup_wns] < [dict get $before setup_wns] - $tolerance} {
  lappend failures [format "setup WNS fell from %.1f to %.1f ps" [dict get $before setup_wns] [dict get $after setup_wns]]
}
# A later round that fails these keeps its input (ECO_KEEP_INPUT = 1)
eco_commit $failures $before
