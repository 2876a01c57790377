# Compare the global-route stage's wire capacitance with the extraction
#
# Run through the flow's run target from the repository:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=WORK REVISION=a0 NUM_CORES=4 \
#     run RUN_SCRIPT=runs/route_calibrate.tcl RUN_LOG_NAME_STEM=route_calibrate \
#     CALIBRATE_ODB=path/to/5_1_grt.odb CALIBRATE_SPEF=path/to/extraction.spef
# CALIBRATE_SPEF is the extraction of the same netlist after detailed
# routing (the setup ECO's input extraction). The script routes the
# database globally as the global-route stage does (the guides file cannot
# give an estimate: GRT-0008), estimates the parasitics from that route with
# the platform's layer figures unscaled, and reads the extraction; for every signal net it
# compares the wire capacitance of the two. The ratio of the sums over the
# nets whose estimate is above 2 fF is the LAYER_CAPACITANCE_FACTOR that
# makes the estimate agree with the extraction on the nets that carry
# delay. It then times the slow corner on both, and on the estimate scaled
# by that factor, and compares the worst endpoints.
source $::env(SCRIPTS_DIR)/load.tcl
foreach variable {CALIBRATE_ODB CALIBRATE_SPEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "Calibrate: $variable is not set or names no file"
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CALIBRATE_ODB)
read_sdc [file rootname $::env(CALIBRATE_ODB)].sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set nends [expr {[info exists ::env(CALIBRATE_PATHS)] ? $::env(CALIBRATE_PATHS) : 40}]

proc signal_nets {} {
  set nets {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} { continue }
    if {[$db_net getITermCount] + [$db_net getBTermCount] < 2} { continue }
    lappend nets $net
  }
  return $nets
}

proc record {nets} {
  set out [dict create]
  foreach net $nets {
    dict set out [get_full_name $net] [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  }
  return $out
}

proc endpoint_slacks {ends} {
  set out {}
  foreach e $ends {
    set pe [lindex [find_timing_paths -to $e -path_delay max] 0]
    lappend out [expr {[$pe slack] * 1e12}]
  }
  return $out
}

proc summary {label} {
  # The slack figures are in the libraries' unit, ps
  puts [format "Calibrate: %s: setup WNS %.1f ps, TNS %.2f ns, %d endpoints (slow)" $label \
    [sta::worst_slack -max -corner slow] \
    [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}] \
    [sta::endpoint_violation_count max]]
}

# Route as the global-route stage does, with the layer figures unscaled
set ::env(LAYER_CAPACITANCE_FACTOR) 1.0
source [file join [file dirname [file normalize [info script]]] .. flow scripts global_route_layers.tcl]
set arguments $::env(GLOBAL_ROUTE_ARGS)
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  lappend arguments -resistance_aware
}
global_route {*}$arguments
set nets [signal_nets]

# Extraction
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CALIBRATE_SPEF)
}
summary "extraction"
set ends {}
foreach pe [find_timing_paths -sort_by_slack -group_path_count $nends -endpoint_path_count 1 -path_delay max] {
  lappend ends [get_full_name [$pe pin]]
}
set ext_slacks [endpoint_slacks $ends]
set ext [record $nets]

# Global route's estimate
estimate_parasitics -global_routing
summary "global-route estimate, factor 1.00"
set est_slacks [endpoint_slacks $ends]
set est [record $nets]

set bin_edges {0 1 1 2 2 5 5 10 10 20 20 1e9}
set bins [dict create]
foreach {lo hi} $bin_edges { dict set bins "$lo-$hi" {0.0 0.0 0} }
set cx 0.0; set ce 0.0; set missing 0
dict for {name c_e} $est {
  if {![dict exists $ext $name]} { incr missing; continue }
  set c_x [dict get $ext $name]
  foreach {lo hi} $bin_edges {
    if {$c_e >= $lo && $c_e < $hi} {
      lassign [dict get $bins "$lo-$hi"] a b k
      dict set bins "$lo-$hi" [list [expr {$a + $c_x}] [expr {$b + $c_e}] [expr {$k + 1}]]
    }
  }
  if {$c_e > 2.0} {
    set cx [expr {$cx + $c_x}]; set ce [expr {$ce + $c_e}]
  }
}
puts "Calibrate: $missing nets of the estimate not in the extraction"
puts "Calibrate: wire capacitance, extraction over estimate, by estimated capacitance (fF)"
dict for {bin fig} $bins {
  lassign $fig a b k
  puts [format "Calibrate:   %-8s %6d nets  extraction %10.1f fF  estimate %10.1f fF  ratio %5.3f" \
    $bin $k $a $b [expr {$b > 0 ? $a / $b : 0}]]
}
if {$ce <= 0} {
  error "Calibrate: no nets above 2 fF to fit"
}
set factor [expr {$cx / $ce}]
puts [format "Calibrate: fitted LAYER_CAPACITANCE_FACTOR %.3f (nets above 2 fF)" $factor]

# The estimate with the fitted factor on M2 to M7
set rc_file [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
  }
}
close $rc_file
estimate_parasitics -global_routing
summary [format "global-route estimate, factor %.2f" $factor]
set fit_slacks [endpoint_slacks $ends]
puts "Calibrate: worst endpoints of the extraction, slack (ps): extraction, estimate 1.00, estimate fitted"
set d1 0.0; set d2 0.0
foreach e $ends a $ext_slacks b $est_slacks c $fit_slacks {
  puts [format "Calibrate:   %8.1f %8.1f %8.1f  %s" $a $b $c $e]
  set d1 [expr {$d1 + $b - $a}]; set d2 [expr {$d2 + $c - $a}]
}
puts [format "Calibrate: mean estimate minus extraction on those endpoints: %.1f ps unscaled, %.1f ps fitted" \
  [expr {$d1 / [llength $ends]}] [expr {$d2 / [llength $ends]}]]
