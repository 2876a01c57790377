# Coucal-HA floorplan

# ORFS sources this file twice: before initialize_floorplan, while the block
# has no rows, to size the outline, and as the macro placement script to
# place the macros and the pins.
set block [ord::get_db_block]
set db [ord::get_db]
set margin 1.08
set channel 16.0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

if {[llength [$block getRows]] == 0} {
  # Sum standard cells as they will stand after the scan swap
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  set bank_width 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      if {[string match u_bank0.* [$inst getName]]} {
        set bank_width [expr {$bank_width + [um [$master getWidth]]}]
      }
      continue
    }
    set area [master_area $master]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
      incr flops
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set tap [$db findMaster $::env(TAP_CELL_NAME)]
  set macro_row [expr {2 * ($bank_width + 2 * $channel)}]
  set macro_height [um [[$db findMaster fakeram_256x128] getHeight]]
  set small_height [um [[$db findMaster fakeram7_128x64] getHeight]]
  puts "Floorplan: [format %.0f $cell_area] um2 of cells with $flops scan flops, [format %.0f $macro_area] um2 of macros"

  # Report a given outline without changing it
  if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
    lassign $::env(CORE_AREA) x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $macro_area}]
    puts "Floorplan: given core $::env(CORE_AREA) puts the cells at [format %.1f [expr {100 * $cell_area / $free}]]% before taps"
    return
  }

  # Size the core for the target utilization outside the macros
  set target [expr {$::env(UTILIZATION_TARGET) / 100.0}]
  set aspect $::env(OUTLINE_ASPECT)
  set width [expr {sqrt(($cell_area / $target + $macro_area) * $aspect)}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set height [expr {$width / $aspect}]
    set taps [expr {floor($height / 0.27) * (ceil($width / 25.0) + 2)}]
    set tap_area [expr {$taps * [master_area $tap]}]
    set width [expr {sqrt((($cell_area + $tap_area) / $target + $macro_area) * $aspect)}]
  }
  puts "Floorplan: about [format %.0f $taps] taps of [format %.0f $tap_area] um2"

  # Widen the core if the macro row leaves no gap between the banks
  # The south strip keeps at least twice the height of the deferred-queue macros.
  set min_width [expr {$macro_row + $channel}]
  if {$width < $min_width} {
    puts "Floorplan: core widened from [format %.1f $width] to [format %.1f $min_width] um to keep a $channel um gap between the banks"
    set width $min_width
    set height [expr {max((($cell_area + $tap_area) / $target + $macro_area) / $width, $macro_height + 2 * $small_height)}]
  }

  # Round to whole M5 tracks and placement sites across, and to whole rows and M4 tracks up
  set width [expr {ceil($width / 0.432) * 0.432}]
  set height [expr {ceil($height / 2.16) * 2.16}]
  set x1 [expr {$margin + $width}]
  set y1 [expr {$margin + $height}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $x1 $y1]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set free [expr {$width * $height - $macro_area}]
  puts "Floorplan: core [format %.3f $width] x [format %.3f $height] um at [format %.1f [expr {100 * ($cell_area + $tap_area) / $free}]]% with taps"
  puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"

  # Keep the outline for the other revision
  set outline [open $::env(RESULTS_DIR)/outline.mk w]
  puts $outline "export DIE_AREA = $::env(DIE_AREA)"
  puts $outline "export CORE_AREA = $::env(CORE_AREA)"
  close $outline
  return
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %-24s %-16s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Find the macros by their place in the hierarchy
set banks {}
set defer {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^u_bank([01])\.u_sram([0-3])\.u_macro$} [$inst getName] -> bank index]} {
    dict set banks $bank $index $inst
  } elseif {[regexp {^u_defer\.u_sram([01])\.u_macro$} [$inst getName] -> index]} {
    dict set defer $index $inst
  } else {
    error "Floorplan: macro [$inst getName] has no place in the floorplan"
  }
}
if {[dict size $banks] != 2 || [dict size [dict get $banks 0]] != 4 || [dict size [dict get $banks 1]] != 4 || [dict size $defer] != 2} {
  error "Floorplan: expected eight directory macros and two deferred-queue macros"
}

# Put the directory macros in one row along the north edge
# Each bank holds two mirrored pairs. A pair faces its pins (left edge in R0)
# into the channel between them, and neighbouring pairs abut back to back.
set macro [[dict get $banks 0 0] getMaster]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]
set bank_width [expr {4 * $macro_width + 2 * $channel}]
set row_y [expr {floor(($core_y1 - $macro_height) / 0.048) * 0.048}]
foreach bank {0 1} {
  set x [expr {$bank == 0 ? $core_x0 : $core_x1 - $bank_width}]
  foreach index {0 1 2 3} {
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place [dict get $banks $bank $index] $x $row_y $orient
    set x [expr {$x + $macro_width + ($index % 2 == 0 ? $channel : 0)}]
  }
}
set gap_x0 [expr {$core_x0 + $bank_width}]
set gap_x1 [expr {$core_x1 - $bank_width}]
puts [format "Floorplan: gap between the banks %.3f to %.3f um, %.1f um wide" $gap_x0 $gap_x1 [expr {$gap_x1 - $gap_x0}]]

# Put the deferred-queue macros back to back in the middle of the south strip
# Their pins face east and west into the tracker around them.
set small [[dict get $defer 0] getMaster]
set small_width [um [$small getWidth]]
set strip_top [expr {$row_y - $::env(MACRO_ROWS_HALO_Y)}]
set defer_y [expr {round((($core_y0 + $strip_top) / 2 - [um [$small getHeight]] / 2) / 0.048) * 0.048}]
set center_x [expr {round(($core_x0 + $core_x1) / 2 / 0.054) * 0.054}]
switch $::env(DEFER_PLACEMENT) {
  middle {
    place [dict get $defer 0] [expr {$center_x - $small_width}] $defer_y R0
    place [dict get $defer 1] $center_x $defer_y MY
  }
  west {
    # End the pair 2.5 um short of bank 1
    # Centred, the pair sits under bank 1's first SRAM and leaves that column
    # M2 and M4 only above and below it. Here the western macro's centre
    # stays within the 20 um of the core middle that the check allows.
    set defer_x [expr {round(($gap_x1 - 2.5 - 2 * $small_width) / 0.054) * 0.054}]
    place [dict get $defer 0] $defer_x $defer_y R0
    place [dict get $defer 1] [expr {$defer_x + $small_width}] $defer_y MY
  }
  default {
    error "Floorplan: DEFER_PLACEMENT must be middle or west, not $::env(DEFER_PLACEMENT)"
  }
}

# Pins
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc channel {prefix data handshake} {
  return [concat [ports ${prefix}_valid] [ports ${prefix}_$data*] [ports ${prefix}_$handshake]]
}

# Spread pins evenly over a stretch of one edge, each on a routing track
proc spread {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set layer [expr {$edge in {south north} ? "M5" : "M4"}]
  set size [expr {$edge in {south north} ? {0.024 0.384} : {0.384 0.024}}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + $index * $step - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      south { set location [list $along [expr {[um [$die yMin]] + 0.192}]] }
      north { set location [list $along [expr {[um [$die yMax]] - 0.192}]] }
      west { set location [list [expr {[um [$die xMin]] + 0.192}] $along] }
      east { set location [list [expr {[um [$die xMax]] - 0.192}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "Floorplan: %3d pins on the %s edge from %s to %s, %.3f um apart" $count $edge [lindex $names 0] [lindex $names end] $step]
}

# Put the core clock at the west end of the south edge
spread [ports clk] south [expr {$core_x0 + 1.0}] [expr {$core_x0 + 1.0}]

# Put the mesh-stop channels on the south edge, inputs first, then the outputs in pipeline order
set groups [list \
  [channel ms_req_in flit credit] \
  [channel ms_rsp_in flit credit] \
  [channel ms_req_out flit credit] \
  [channel ms_snp_out flit credit] \
  [channel ms_mem_out flit credit] \
  [channel ms_cmp_out flit credit]]
set total 0
foreach group $groups { incr total [llength $group] }
set from [expr {$core_x0 + 4.0}]
set span [expr {$core_x1 - 2.0 - $from - 2.0 * ([llength $groups] - 1)}]
foreach group $groups {
  set to [expr {$from + $span * ([llength $group] - 1) / ($total - 1)}]
  spread $group south $from $to
  set from [expr {$to + $span / ($total - 1) + 2.0}]
}

# Put the cluster port on the north edge over the gap between the banks
set cluster [channel cl_req data ready]
set half [expr {0.192 * ([llength $cluster] - 1) / 2}]
set middle [expr {($gap_x0 + $gap_x1) / 2}]
spread $cluster north [expr {$middle - $half}] [expr {$middle + $half}]

# Put the register ring on the east edge beside the south strip
set ring [concat [ports ring_clk] [ports ring_rst_n] [ports cfg_in_frame] [ports cfg_in_data*] [ports cfg_out_data*] [ports cfg_out_frame]]
set middle [expr {($core_y0 + $strip_top) / 2}]
set half [expr {0.384 * ([llength $ring] - 1) / 2}]
spread $ring east [expr {$middle - $half}] [expr {$middle + $half}]

# Put reset, slice number and test ports on the west edge, reset lowest
set west [concat [ports rst_n] [ports slice_id*] [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]]
set half [expr {0.384 * ([llength $west] - 1) / 2}]
spread $west west [expr {$middle - $half}] [expr {$middle + $half}]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {$pins eq "" || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
    error "Floorplan: port [$bterm getName] has no place"
  }
}
