# After the global placement: remove the density screens of place_screen.tcl,
# then stitch the scan chains

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
set expected [expr {[llength $::env(PLACE_SCREENS)] / 5}]
if {$removed != $expected} {
  utl::error FLW 904 "removed $removed placement screens, expected $expected"
}
puts "Placement screens removed: $removed"
source [file join [file dirname [info script]] scan_stitch.tcl]
