# Global-route usage check, the gate ahead of detailed routing

# The global router reports no overflow as long as every gcell edge fits
# within the capacity that ROUTING_LAYER_ADJUSTMENTS leaves, and on A0 that
# held where detailed routing left thousands of violations (runs 014 and
# 038). This check sums usage and capacity of the horizontal layers (M2, M4,
# M6) over 12 um bins of the die and fails on any bin above
# ROUTE_BIN_USAGE_LIMIT, whose calibration route.mk gives. Bins more than a
# quarter over a macro are left out.
#
# Reads 5_1_grt.odb, or CHECK_ODB. The global route's usage is kept in the
# database's gcell grid, so no route is run here.
set design $::env(RESULTS_DIR)/5_1_grt.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set design $::env(CHECK_ODB)
}
puts "Route usage check: $design"
read_db $design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set limit $::env(ROUTE_BIN_USAGE_LIMIT)
set bin_um 12.0
set bin [expr {round($bin_um * $dbu)}]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL: no gcell grid in $design, so it holds no global route"
  exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]

# Sum capacity and usage per bin
array set capacity {}
array set usage {}
set layers {M2 M4 M6}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
    puts "FAIL: $name is not a horizontal routing layer"
    exit 1
  }
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set bx [expr {[lindex $xs $i] / $bin}]
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set key "$bx,[expr {[lindex $ys $j] / $bin}]"
      set c [$grid getCapacity $layer $i $j]
      set u [$grid getUsage $layer $i $j]
      set capacity($key) [expr {([info exists capacity($key)] ? $capacity($key) : 0) + $c}]
      set usage($key) [expr {([info exists usage($key)] ? $usage($key) : 0) + $u}]
    }
  }
}
set total_usage 0
foreach key [array names usage] {
  set total_usage [expr {$total_usage + $usage($key)}]
}
if {$total_usage == 0} {
  puts "FAIL: no usage on $layers in $design, so it holds no global route"
  exit 1
}

# Leave out bins more than a quarter covered by macros
# The global route counts a macro's blocked tracks as used, so such bins read
# nearly full whatever the logic beside them needs.
array set covered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      set dx [expr {min([$box xMax], ($bx + 1) * $bin) - max([$box xMin], $bx * $bin)}]
      set dy [expr {min([$box yMax], ($by + 1) * $bin) - max([$box yMin], $by * $bin)}]
      if {$dx <= 0 || $dy <= 0} continue
      set key "$bx,$by"
      set covered($key) [expr {([info exists covered($key)] ? $covered($key) : 0) + double($dx) * $dy / (double($bin) * $bin)}]
    }
  }
}
set judged {}
foreach key [array names capacity] {
  if {([info exists covered($key)] && $covered($key) > 0.25) || $capacity($key) <= 0} continue
  lappend judged [list $key [expr {double($usage($key)) / $capacity($key)}]]
}
set judged [lsort -real -decreasing -index 1 $judged]
set over 0
foreach entry $judged {
  if {[lindex $entry 1] > $limit} { incr over }
}
puts [format "Route usage check: %d bins of %.0f um judged, %d left out over macros, %d over %.2f" \
  [llength $judged] $bin_um [expr {[array size capacity] - [llength $judged]}] $over $limit]
foreach entry [lrange $judged 0 9] {
  lassign $entry key share
  lassign [split $key ,] bx by
  puts [format "  bin x %5.1f to %5.1f um, y %5.1f to %5.1f um: %5.1f%% of M2, M4 and M6" \
    [expr {$bx * $bin_um}] [expr {($bx + 1) * $bin_um}] [expr {$by * $bin_um}] [expr {($by + 1) * $bin_um}] [expr {100.0 * $share}]]
}
if {[llength $judged] == 0} {
  puts "FAIL: no bin judged"
  exit 1
}
if {$over} {
  puts [format "FAIL: %d bins over %.0f%% of the global route's horizontal capacity, fullest %.1f%%" \
    $over [expr {100.0 * $limit}] [expr {100.0 * [lindex $judged 0 1]}]]
  exit 1
}
puts [format "PASS: no bin over %.0f%% of the global route's horizontal capacity, fullest %.1f%%" \
  [expr {100.0 * $limit}] [expr {100.0 * [lindex $judged 0 1]}]]
