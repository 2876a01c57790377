# Hold ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
eco_begin "Hold ECO"
set margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set rounds [expr {[env_var_exists_and_non_empty ECO_HOLD_ROUNDS] ? $::env(ECO_HOLD_ROUNDS) : 2}]
eco_note "hold margin $margin ps, up to $rounds rounds of delay cells after repair"

# Time the input on its extracted wires
set before [eco_time $eco_input ${eco_stem}_input.spef]
eco_note "before: [eco_format $before]"

# Keep an input that meets hold
# Each ECO routes the whole block again (eco_util.tcl), about 45 minutes on
# run 041's database, and the new route moves every path by a few ps. The
# setup ECO already repairs hold to the margin on its estimate, so this ECO
# repairs, again to the margin, only when the extraction shows a miss.
if {[dict get $before hold_wns] >= 0.0} {
  eco_note "hold met on the extraction, $eco_input kept as $eco_output"
  file copy -force $::env(RESULTS_DIR)/$eco_input $::env(RESULTS_DIR)/$eco_output
  file copy -force $::env(RESULTS_DIR)/[file rootname $eco_input].sdc $::env(RESULTS_DIR)/$eco_stem.sdc
  eco_note "PASS: wrote $eco_output, [eco_format $before]"
  exit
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

# Repair hold
# Without -allow_setup_violations the repair adds no delay where setup
# would then fail.
remove_fillers
set snapshot [eco_snapshot]
eco_route_layers
eco_start_route
set arguments [list -hold -verbose -hold_margin $margin \
  -max_buffer_percent [expr {[env_var_exists_and_non_empty ECO_HOLD_BUFFER_PERCENT] ? $::env(ECO_HOLD_BUFFER_PERCENT) : 2}]]
append_env_var arguments SETUP_SLACK_MARGIN -setup_margin 1
append_env_var arguments MATCH_CELL_FOOTPRINT -match_cell_footprint 0
eco_repair {*}$arguments
eco_note "repaired, estimated [eco_format [eco_figures]]"

# Delay the inputs that repair left
# repair_timing can leave a few endpoints (RSZ-0064). Each gets a delay cell
# at its pin if the slow corner has room for it. A delay cell adds about
# three times its fast-corner delay at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cells 0
for {set round 1} {$round <= $rounds} {incr round} {
  set inserted 0
  set left 0
  # List the misses first: each insertion frees the paths that STA found.
  set misses {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses [get_property $path endpoint] [get_property $path slack]
  }
  foreach {pin slack} $misses {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      incr left
      continue
    }
    set deficit [expr {$margin - $slack}]
    if {[get_property $pin slack_max] < 3.0 * $deficit + 20.0} {
      incr left
      continue
    }
    set cell [expr {$deficit > 25.0 ? "HB4xp67_ASAP7_75t_L" : $deficit > 12.0 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
    lassign [[$iterm getInst] getLocation] x y
    incr delay_cells
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
    incr inserted
  }
  eco_note "delay round $round, $inserted delay cells, $left misses without room"
  if {$inserted == 0} break
}
eco_note "after delay cells, estimated [eco_format [eco_figures]]"

# Pass the input through if nothing changed
# The setup ECO repairs hold too, so this ECO may find no miss to mend.
# The input is then kept as it is, wires and all.
if {[eco_unchanged $snapshot]} {
  eco_note "no cell added or resized, $eco_input kept as $eco_output"
  file copy -force $::env(RESULTS_DIR)/$eco_input $::env(RESULTS_DIR)/$eco_output
  file copy -force $::env(RESULTS_DIR)/[file rootname $eco_input].sdc $::env(RESULTS_DIR)/$eco_stem.sdc
  eco_note "PASS: wrote $eco_output, [eco_format $before]"
  exit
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
set setup_floor [expr {min([dict get $before setup_wns], 0.0)}]
if {[dict get $after setup_wns] < $setup_floor - $tolerance} {
  lappend failures [format "setup WNS %.1f ps below %.1f ps" [dict get $after setup_wns] $setup_floor]
}
if {[dict get $after hold_wns] < [dict get $before hold_wns] - $tolerance} {
  lappend failures [format "hold WNS fell from %.1f to %.1f ps" [dict get $before hold_wns] [dict get $after hold_wns]]
}
eco_commit $failures
