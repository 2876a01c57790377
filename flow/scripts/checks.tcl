# Placement checks

source $::env(SCRIPTS_DIR)/load.tcl
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the placed design with the committed constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(CHECK_ODB)]} {
  set design $::env(CHECK_ODB)
}
puts "Checks: $design"
read_db $design
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read an SDC, failing on any warning, unmatched objects above all
proc read_constraints {sdc} {
  puts "Checks: reading [file tail $sdc]"
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$status} {
    fail "[file tail $sdc] does not read: $message"
  }
  foreach line [split $log "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
      fail "[file tail $sdc]: $line"
    }
  }
}

# Every endpoint constrained, in the flow's functional constraints
read_constraints $::env(COUCAL_FUNC_SDC)
puts "Checks: check_setup on the functional constraints"
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match {Warning:*} $line]} {
    fail "check_setup: $line"
  }
}

# Shift mode constraints match the design too
read_constraints [file join [file dirname $::env(COUCAL_FUNC_SDC)] shift.sdc]

# Macros legal: inside the core, apart, fixed, and with pins on their tracks
puts "Checks: macro placement"
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  # The macro pins are on M4 only
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} { incr off_track }
  }
  if {$off_track} {
    fail "macro $name has $off_track pins off their routing tracks"
  }
}
puts "Checks: [llength $macros] macros checked"

# Supply pins connected, logically and to the grid
puts "Checks: supply connections"
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr floating
      if {$floating <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
    }
  }
}
if {$floating > 10} {
  fail "[expr {$floating - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    fail "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "Checks: [llength $failures] failures"
  exit 1
}
puts "Checks: all passed"
