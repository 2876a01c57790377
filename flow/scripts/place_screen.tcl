# Placement density screens for the global placement
#
# PLACE_SCREENS lists screens as groups of five numbers: the corners of a
# region in um (x0 y0 x1 y1) and the highest density, in percent, that the
# global placer may put into it. Each becomes a partial placement blockage
# while the global placement runs. place_stitch.tcl removes them again ahead
# of scan stitching, so detailed placement, the tree stage and the repairs
# work on the whole core.
#
# The south strip is capped because its tracker entries are placed
# bit-sliced, and the east-west tracks of the strip ran short where the
# entries' match logic lies (runs 039 and 040).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set screens $::env(PLACE_SCREENS)
if {[llength $screens] == 0 || [llength $screens] % 5 != 0} {
  utl::error FLW 901 "PLACE_SCREENS must hold groups of x0 y0 x1 y1 density, not '$screens'"
}
set die [$block getDieArea]
foreach {x0 y0 x1 y1 density} $screens {
  if {!($density > 0 && $density < 100)} {
    utl::error FLW 902 "screen density $density is not between 0 and 100 percent"
  }
  if {$x0 >= $x1 || $y0 >= $y1 || round($x0 * $dbu) < [$die xMin] || round($y0 * $dbu) < [$die yMin] \
        || round($x1 * $dbu) > [$die xMax] || round($y1 * $dbu) > [$die yMax]} {
    utl::error FLW 903 "screen $x0 $y0 $x1 $y1 is not a region inside the die"
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
  puts "Placement screen: x $x0 to $x1 um, y $y0 to $y1 um, at most $density% dense"
}
