# Clock tree check

# Read the slow corner only
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set design $::env(RESULTS_DIR)/4_cts.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set design $::env(CHECK_ODB)
}
puts "Clock check: $design"
read_db $design
set block [ord::get_db_block]
set failures 0

proc result {ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(COUCAL_FUNC_SDC)

# Annotate parasitics
# Without a SPEF the wires are estimated from the placement, with clock
# wires on the layer that the tree step assumes.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "Clock check: parasitics from $::env(CHECK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  puts "Clock check: parasitics estimated from the placement, clock wires as $::env(CLOCK_WIRE_LAYER)"
}

# Collect the clock pins of registers and macros
set registers {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] isBlock]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
set ring [llength [all_registers -clock ring_clk -clock_pins]]
set unclocked [expr {[llength [all_registers -clock_pins]] - [llength $registers] - [llength $macros] - $ring}]
puts "Clock check: [llength $registers] register and [llength $macros] macro clock pins on clk, $ring on ring_clk"
result [expr {$unclocked == 0}] "every register clock pin clocked, $unclocked without a clock"

# Each macro clock pin must be on clk
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects [get_cells [$inst getName]]]] {
    if {[get_property $lib_pin is_clock]} { incr macro_pins }
  }
}
result [expr {$macro_pins > 0 && [llength $macros] == $macro_pins}] "[llength $macros] of $macro_pins macro clock pins on clk"

# Measure the late rising arrival at each sink
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      puts "  [get_full_name $pin] has no clock arrival"
      continue
    }
    lappend values [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $values]
}

proc summary {label values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + [lindex $value 0]}]
  }
  set mean [expr {[llength $values] ? $total / [llength $values] : 0.0}]
  puts [format "Clock check: %-9s %5d sinks, arrival min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
    [lindex $values 0 0] $mean [lindex $values end 0]]
  return $mean
}

set register_arrivals [arrivals $registers]
set macro_arrivals [arrivals $macros]
set all [lsort -real -index 0 [concat $register_arrivals $macro_arrivals]]
set sinks [expr {[llength $registers] + [llength $macros]}]
result [expr {$sinks > 0 && [llength $all] == $sinks}] "[llength $all] of $sinks clk sinks have a clock arrival"
if {[llength $all] == 0} {
  puts "Clock check: $failures failures"
  exit 1
}
set register_mean [summary registers $register_arrivals]
if {[llength $macro_arrivals]} {
  summary macros $macro_arrivals
  foreach value $macro_arrivals {
    puts [format "  %-34s %6.1f ps, %+6.1f ps from the register mean" [lindex $value 1] [lindex $value 0] [expr {[lindex $value 0] - $register_mean}]]
  }
}
set mean [summary all $all]
set earliest [lindex $all 0]
set latest [lindex $all end]
puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"

# Insertion delay and skew against their limits
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
result [expr {$insertion <= $::env(CLOCK_INSERTION_LIMIT)}] \
  [format "clk insertion delay %.1f ps (mean %.1f, min %.1f) at most %s ps" $insertion $mean [lindex $earliest 0] $::env(CLOCK_INSERTION_LIMIT)]
result [expr {$skew <= $::env(CLOCK_SKEW_LIMIT)}] [format "clk skew %.1f ps at most %s ps" $skew $::env(CLOCK_SKEW_LIMIT)]

# Cross-check the arrivals with the timer's own clock reports
sta::redirect_string_begin
report_clock_latency -clocks clk -digits 1
set text [sta::redirect_string_end]
puts $text
set latency ""
regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $text -> early_latency latency
result [expr {$latency ne "" && abs($latency - $insertion) < 0.5}] \
  [format "report_clock_latency gives the same insertion delay, %s against %.1f ps" [expr {$latency eq "" ? "none" : $latency}] $insertion]
# The reported skew is between launch and capture of timed paths, with
# uncertainty, derates and pessimism removal, so it is shown but not compared.
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_min_period
set text [sta::redirect_string_end]
puts $text
set reported ""
regexp {Clock clk\n(?:[^\n]*\n)*?\s*(-?[\d.]+) setup skew} $text -> reported
result [expr {$reported ne ""}] "report_clock_skew reads a setup skew of [expr {$reported eq "" ? "none" : "$reported ps"}] for clk"

# SLVT share of the placed standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {![$inst isPlaced]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
result [expr {$cells > 0 && 100.0 * $slvt / $cells <= $::env(SLVT_SHARE_LIMIT)}] \
  [format "SLVT share %.1f%% of %d placed cells at most %s%%" [expr {$cells ? 100.0 * $slvt / $cells : 0}] $cells $::env(SLVT_SHARE_LIMIT)]

if {$failures} {
  puts "Clock check: $failures failures"
  exit 1
}
puts "Clock check: all passed"
