# Before the clock tree

# Estimate clock wires on the tree's own layer
# The platform's clock wire figure is 51 ohm/um, close to M2, and sizes the
# tree for wires about four times as resistive as M6, where global routing
# puts the clock nets above the leaves.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. post_cts.tcl hangs each pin on a leaf net of the
# register tree instead.
set ::clock_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects [get_cells [$inst getName]]]] {
    if {![get_property $lib_pin is_clock]} continue
    set iterm [$inst findITerm [get_name $lib_pin]]
    set pin [get_pins [$inst getName]/[get_name $lib_pin]]
    if {[$iterm getNet] eq "NULL" || [lsearch -exact [get_name [get_property $pin clocks]] clk] < 0} continue
    lappend ::clock_macro_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::clock_macro_pins] SRAM clock pins taken off clk"

# Buffer the clock at its pin
# The port's driver would otherwise drive the wire to wherever the tree
# builder puts its root, about 80 ps at the slow corner.
set port [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$port getBBox]
set core [$block getCoreArea]
set margin [expr {2 * $dbu}]
set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, [$pin_box xCenter])) / double($dbu)}]
set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, [$pin_box yCenter])) / double($dbu)}]
set clock_net [[$block findBTerm clk] getNet]
set input_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CLOCK_INPUT_CELL) -net [$clock_net getName] \
  -location [list $x $y] -buffer_name clk_input -net_name clk_root]]
$input_buffer setSourceType NETLIST
[[$input_buffer getFirstOutput] getNet] setSigType CLOCK
puts [format "Clock tree: %s (%s) at %.1f %.1f um" [$input_buffer getName] $::env(CLOCK_INPUT_CELL) $x $y]

# Give every clock gate the cell that the tree is built for
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster $gate_master
    incr gates
  }
}
puts "Clock tree: $gates clock gates on $::env(CLOCK_GATE_CELL)"

# Find the SRAMs between a gate's registers
# A group of registers is split at an SRAM that they face from two opposite
# sides, unless some of them lie past the SRAM's ends, where a wire can go
# round. The bank registers sit in the channels between the SRAMs, and in
# run 012 a group with registers in two channels got leaf nets that ran 40 um
# across two SRAMs, with up to 113 ps of clock slew at the typical corner
# against 60 ps.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_boxes [$inst getBBox]
  }
}

proc split_at_macro {sinks} {
  foreach box $::macro_boxes {
    foreach axis {0 1} {
      if {$axis == 0} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high across_low across_high
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high across_low across_high
      }
      set before {}
      set after {}
      set facing_before 0
      set facing_after 0
      set beside 0
      foreach sink $sinks {
        set location [[$sink getInst] getLocation]
        set along [lindex $location $axis]
        set across [lindex $location [expr {1 - $axis}]]
        set facing [expr {$across >= $across_low && $across <= $across_high}]
        if {$along >= $low && $along <= $high} {
          set beside 1
          break
        }
        if {$along < $low} {
          lappend before $sink
          incr facing_before $facing
        } else {
          lappend after $sink
          incr facing_after $facing
        }
      }
      if {!$beside && $facing_before && $facing_after} {
        return [list $before $after]
      }
    }
  }
  return {}
}

# Split the clock gates by location
# The registers of one tracker entry lie all over the tracker, since
# placement keeps the same address bit of every entry together. A gate at the
# middle of its registers put every entry's gate near one point, and the tree
# builder gave every gated net the same two levels of BUFx24 over the same
# box, so the buffers of all the entries stacked at the same few points among
# the comparators. Instead, every gate's registers are halved across the
# longer side of their box until each group holds at most CLOCK_GATE_SINKS
# registers within CLOCK_GATE_REACH um, and each group gets a copy of the
# gate on the register nearest the group's middle. Gates of hundreds of
# registers end up split the same way, and no gate stays beside its enable
# logic, away from its registers.
proc split_sinks {sinks limit reach} {
  set sides [split_at_macro $sinks]
  if {[llength $sides]} {
    return [concat [split_sinks [lindex $sides 0] $limit $reach] [split_sinks [lindex $sides 1] $limit $reach]]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && max($width, $height) <= $reach)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach pair [lrange $keyed 0 [expr {$half - 1}]] { lappend low [lindex $pair 1] }
  foreach pair [lrange $keyed $half end] { lappend high [lindex $pair 1] }
  return [concat [split_sinks $low $limit $reach] [split_sinks $high $limit $reach]]
}

# Find the register nearest the middle of a group
# Copies of different gates whose groups share a middle then stand on
# different registers, and detailed placement finds each a site nearby.
proc group_spot {group} {
  set x 0
  set y 0
  foreach sink $group {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set best ""
  foreach sink $group {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $sink_x $sink_y]
      set best_distance $distance
    }
  }
  return $best
}

# Split every gate and skip its gated nets in the tree
# The tree builder leaves the gated nets alone, so that each copy drives its
# registers directly and the gated branches are as deep as the register tree.
# The nets go to the tree builder as database objects, through the command
# that set_cts_config -skip_nets calls.
set limit $::env(CLOCK_GATE_SINKS)
set reach [expr {round($::env(CLOCK_GATE_REACH) * $dbu)}]
set gates 0
set split 0
set copies 0
set direct 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] == 0} continue
  incr gates
  set groups [split_sinks $sinks $limit $reach]
  if {[llength $groups] > 1} { incr split }
  foreach group [lrange $groups 1 end] {
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split_$copies]
    $copy setSourceType NETLIST
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_split_$copies]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation {*}[group_spot $group]
    $copy setPlacementStatus PLACED
    cts::set_skip_clock_nets $net
    incr direct
  }
  $gate setLocation {*}[group_spot [lindex $groups 0]]
  $gated setSigType CLOCK
  cts::set_skip_clock_nets $gated
  incr direct
}
puts "Clock tree: $gates clock gates, $split of them split into $copies more copies, groups of at most $limit registers within $::env(CLOCK_GATE_REACH) um"
puts "Clock tree: $direct gated nets left to their gates, without buffers"
detailed_placement
