# Routed ECO procedures

set ::eco_scripts [file dirname [file normalize [info script]]]

proc eco_note {message} {
  set elapsed [expr {[clock seconds] - $::eco_start}]
  puts [format "%s: %s (%d:%02d)" $::eco_name $message [expr {$elapsed / 60}] [expr {$elapsed % 60}]]
}

proc eco_fail {message} {
  puts "$::eco_name: FAIL: $message"
  error "$::eco_name: $message"
}

# Name the input and output and remove an old output
proc eco_begin {name} {
  set ::eco_name $name
  set ::eco_start [clock seconds]
  foreach variable {ECO_INPUT ECO_OUTPUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      eco_fail "$variable is not set"
    }
  }
  set ::eco_input $::env(ECO_INPUT)
  set ::eco_output $::env(ECO_OUTPUT)
  set ::eco_stem [file rootname $::eco_output]
  if {[file extension $::eco_output] ne ".odb" || [file rootname $::eco_input] eq $::eco_stem} {
    eco_fail "ECO_OUTPUT must be an .odb apart from ECO_INPUT, not $::eco_output"
  }
  foreach path [list $::eco_output $::eco_stem.sdc ${::eco_stem}_unchecked.odb ${::eco_stem}_unchecked.sdc \
                  ${::eco_stem}_dropped.odb ${::eco_stem}_dropped.sdc] {
    file delete $::env(RESULTS_DIR)/$path
  }
  foreach path [list $::eco_input [file rootname $::eco_input].sdc] {
    if {![file exists $::env(RESULTS_DIR)/$path]} {
      eco_fail "no $::env(RESULTS_DIR)/$path"
    }
  }
  eco_note "$::eco_input to $::eco_output"
}

# Timing figures of the loaded design
proc eco_figures {} {
  return [dict create \
    setup_wns [sta::worst_slack -max -corner slow] \
    setup_tns [sta::total_negative_slack -max -corner slow] \
    setup_count [sta::endpoint_violation_count max] \
    hold_wns [sta::worst_slack -min -corner fast] \
    hold_tns [sta::total_negative_slack -min -corner fast] \
    hold_count [sta::endpoint_violation_count min]]
}

proc eco_format {figures} {
  dict with figures {
    return [format "setup WNS %.1f ps, TNS %.1f ps (slow), %d endpoints, hold WNS %.1f ps, TNS %.1f ps (fast), %d endpoints" \
      $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
  }
}

# Time a database on its extracted wires in a session of its own
# Extraction rewrites the wires of the database that it reads and drops the
# router's patches, so it never runs in the session that routes.
proc eco_time {odb_name spef_name} {
  set figures_file $::env(OBJECTS_DIR)/[file rootname $spef_name].figures
  file delete $figures_file
  set ::env(ECO_TIMING_ODB) $odb_name
  set ::env(ECO_TIMING_SPEF) $::env(RESULTS_DIR)/$spef_name
  set ::env(ECO_TIMING_FIGURES) $figures_file
  eco_note "extracting $odb_name"
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    [file join $::eco_scripts eco_timing.tcl] >@ stdout 2>@ stderr
  set file [open $figures_file]
  set figures [read $file]
  close $file
  return $figures
}

# Read one SPEF for each corner
proc eco_read_spef {spef_name} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$spef_name
  }
}

# Repair timing with the changed nets estimated from their placement
# On a routed database repair_timing estimates each changed net from its
# global route, and stops with RSZ-0074 on a net whose stored guides miss a
# pin. The routed check is hidden from it for the call, so every other net
# keeps its extracted parasitics.
proc eco_repair {args} {
  est::set_parasitics_src placement
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} { return 0 }
  set failed [catch {log_cmd repair_timing {*}$args} message]
  rename ::design_is_routed ""
  rename ::eco_design_is_routed ::design_is_routed
  if {$failed && $message eq "RSZ-0060"} {
    eco_note "repair stopped at its buffer limit (RSZ-0060), inserted buffers kept"
  } elseif {$failed} {
    eco_fail "repair_timing $args: $message"
  }
}

# Count the router's violations stored with the database
proc eco_violations {} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
      return [$category getMarkerCount]
    }
  }
  return ""
}

# Record every cell and the pins of every net
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# True when no cell was added, removed or resized since the snapshot
proc eco_unchanged {snapshot} {
  set cells [lindex $snapshot 0]
  set block [ord::get_db_block]
  if {[llength [$block getInsts]] != [dict size $cells]} {
    return 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      return 0
    }
  }
  return 1
}

# Place new and resized cells with every other cell locked
# Cells within a window round a new or resized cell stay movable, so that
# the legalizer can make room beside it. The first try has no window; on the
# routed database of run 041 one resized tracker flop found no place that
# way (DPL-0036), so each failure opens the window wider (2, 6 and 20 um).
# Every moved cell loses its wires in eco_clear_wires and is routed again.
proc eco_legalize {snapshot} {
  set cells [lindex $snapshot 0]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set changed {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
      lappend changed $inst
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      lappend changed $inst
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  set ::eco_counts [dict create added $added resized $resized removed $removed]

  set changed_names {}
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  foreach window_um {0 2 6 20} {
    # Mark the 1 um bins within the window round each changed cell
    set bin $dbu
    set window [expr {round($window_um * $dbu)}]
    array unset open_bins
    if {$window > 0} {
      foreach inst $changed {
        set box [$inst getBBox]
        for {set bx [expr {([$box xMin] - $window) / $bin}]} {$bx <= ([$box xMax] + $window) / $bin} {incr bx} {
          for {set by [expr {([$box yMin] - $window) / $bin}]} {$by <= ([$box yMax] + $window) / $bin} {incr by} {
            set open_bins($bx,$by) 1
          }
        }
      }
    }
    # Lock every other placed cell whose centre lies outside those bins
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed_names [$inst getName]]} continue
      set box [$inst getBBox]
      set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
      if {![info exists open_bins($key)]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    eco_note "$added cells added, $resized resized, $removed removed, [llength $locked] locked outside a window of $window_um um"
    set failed [catch {log_cmd detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} break
    eco_note "detailed placement failed with a window of $window_um um: $message"
  }
  if {$failed} {
    eco_fail "detailed placement: $message"
  }
  log_cmd check_placement -verbose
}

# Take the wires off every net whose pins changed or moved
proc eco_clear_wires {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set touched {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [lindex $now 0]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [lsort $pins]} {
      dict set touched [$net getName] $net
    }
  }
  set cleared 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  dict set ::eco_counts moved $moved
  dict set ::eco_counts nets [dict size $touched]
  eco_note "$moved cells moved by legalization, [dict size $touched] nets touched, wires taken off $cleared"
}

# Set the global route's layers and keep the spacing rules that it takes off
proc eco_route_layers {} {
  set ::eco_rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ::eco_rules [$net getName] [$rule getName]
    }
  }
  source [file join $::eco_scripts global_route_layers.tcl]
}

# Take every signal wire off and start the incremental global route
# The global router, started on a routed database, counts the routed wires
# of every net as obstructions, on top of the layer adjustments. On run
# 044's routed database it found 174,362 M2 resources against the 417,121
# of the global-route stage's route, and the first setup ECO round routed
# its 1,675 touched nets round that false congestion: a two-pin net of
# 22 um ran to the die's south edge and back, and the new route read
# -795.2 ps against an estimate of +19.9 ps. Since eco_route routes the
# whole block again from its guides in any case, the wires are taken off
# before the global router starts, so that it sees the layers' full
# capacity. The stored guides of the other nets do not count as demand in
# an incremental start either (a probe that moved one cell on that
# database: five nets rerouted, demand 128 on the whole die), so the
# touched nets take short routes and the detailed router spaces them.
proc eco_start_route {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  eco_note "wires taken off all $cleared routed signal nets ahead of the global route"
  log_cmd global_route -start_incremental
}

# Detailed routing of the ECO
# On run 041's routed database the router stopped with DRT-1231 (a pin
# without an access point) on scan-enable pins of flops that the ECO had not
# touched. The wires of those pins' nets are taken off and the router runs
# again, up to three times. The router's messages are kept in a file of
# each try, from which the pins are read.
proc eco_detailed_route {arguments} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= 3} {incr try} {
    set log $::env(OBJECTS_DIR)/${::eco_stem}_route_$try.log
    set failed [catch {tee -file $log [list detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_stem}_drc.rpt \
      -verbose 1 {*}$arguments]} message]
    if {!$failed} {
      return
    }
    set file [open $log]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      eco_fail "detailed route: $message"
    }
    set cleared {}
    foreach {line pin} $pins {
      # The database keeps the netlist's escapes in its names
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} {
        eco_fail "detailed route: no instance for pin $pin of DRT-1231"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL"} {
        eco_fail "detailed route: no net on pin $pin of DRT-1231"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared [$net getName]
    }
    eco_note "detailed route try $try stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins, wires taken off [join [lsort -unique $cleared] {, }]"
  }
  eco_fail "detailed route: DRT-1231 after three tries"
}

# Route the touched nets, fill and connect the supplies
proc eco_route {} {
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${::eco_stem}_congestion.rpt
  eco_note "global route done"

  # Give the spacing rules back for the detailed router
  set block [ord::get_db_block]
  foreach {name rule} $::eco_rules {
    [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
  }
  eco_note "spacing rules given back to [expr {[llength $::eco_rules] / 2}] nets"

  # Route every net again from its guides
  # On run 041's routed database, the router kept the wires of the nets
  # that the ECO had not touched and routed the 269 touched nets among
  # them: it stopped at 743 violations (shorts and end-of-line spacing on M2
  # to M7, spread over the die) and cleared none of them in its last
  # passes. Every signal wire was therefore taken off in eco_start_route,
  # and the whole block is routed again from the global route's guides, as
  # the first detailed route was.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      eco_fail "net [$net getName] still has its wires ahead of the detailed route"
    }
  }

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
  set violations [eco_violations]
  if {$violations eq ""} {
    eco_fail "the router stored no violation count"
  }
  eco_note "detailed route done, $violations violations"

  log_cmd filler_placement $::env(FILL_CELLS)
  log_cmd check_placement
  global_connect
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${::eco_stem}_antennas.log]
  eco_note "filled and connected, $antennas antenna violations"
  return $violations
}

# Write the result under a name of its own and time it
proc eco_write_unchecked {} {
  set ::eco_unchecked ${::eco_stem}_unchecked
  write_db $::env(RESULTS_DIR)/$::eco_unchecked.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::eco_unchecked.sdc
  return [eco_time $::eco_unchecked.odb $::eco_stem.spef]
}

# Write the input as the output, unchanged, and end the session
proc eco_keep_input {reason figures} {
  eco_note "$reason, $::eco_input kept as $::eco_output"
  file copy -force $::env(RESULTS_DIR)/$::eco_input $::env(RESULTS_DIR)/$::eco_output
  file copy -force $::env(RESULTS_DIR)/[file rootname $::eco_input].sdc $::env(RESULTS_DIR)/$::eco_stem.sdc
  eco_note "PASS: wrote $::eco_output, [eco_format $figures]"
  exit
}

# Keep the result only if every check passed
# With ECO_KEEP_INPUT = 1 (the rounds of the setup ECO), a result that
# fails a check is kept aside as the stem's _dropped.odb, and the input is
# written as the output instead.
proc eco_commit {failures {before {}}} {
  set unchecked $::env(RESULTS_DIR)/$::eco_unchecked
  if {[llength $failures]} {
    foreach failure $failures {
      puts "$::eco_name: FAIL: $failure"
    }
    if {[env_var_equals ECO_KEEP_INPUT 1] && $before ne ""} {
      file rename -force $unchecked.odb $::env(RESULTS_DIR)/${::eco_stem}_dropped.odb
      file rename -force $unchecked.sdc $::env(RESULTS_DIR)/${::eco_stem}_dropped.sdc
      eco_keep_input "[llength $failures] checks failed, this round's result dropped" $before
    }
    file delete $unchecked.odb $unchecked.sdc
    eco_fail "[llength $failures] checks failed, $::eco_output not written"
  }
  file rename -force $unchecked.sdc $::env(RESULTS_DIR)/$::eco_stem.sdc
  file rename -force $unchecked.odb $::env(RESULTS_DIR)/$::eco_output
  eco_note "PASS: wrote $::eco_output"
}

# Print the figures side by side
proc eco_summary {before after violations_before violations_after} {
  puts "$::eco_name summary"
  puts [format "  %-34s %12s %12s" "" before after]
  foreach {key label style} {
    setup_wns "setup WNS, slow (ps)" %12.1f
    setup_tns "setup TNS, slow (ps)" %12.1f
    setup_count "setup failing endpoints" %12d
    hold_wns "hold WNS, fast (ps)" %12.1f
    hold_tns "hold TNS, fast (ps)" %12.1f
    hold_count "hold failing endpoints" %12d
  } {
    puts [format "  %-34s $style $style" $label [dict get $before $key] [dict get $after $key]]
  }
  puts [format "  %-34s %12d %12d" "router violations" $violations_before $violations_after]
  foreach {key label} {added "cells added" resized "cells resized" removed "cells removed" moved "cells moved" nets "nets rerouted"} {
    puts [format "  %-34s %25d" $label [dict get $::eco_counts $key]]
  }
}
