# Bad floorplan for the floorplan check

# Turn one directory macro so that its pins face away from its channel, make
# the die square, move the core clock to the north edge, slide one
# mesh-stop pin two tracks along the south edge and cut chain 4 at its first
# flop. The floorplan check must reject each of them, and the routing layer
# setting that its self-test raises to M8. A buffer put into chain 2 must
# not break that chain's trace.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# Turn the macro in place
set macro [$block findInst u_bank0.u_sram1.u_macro]
set box [$macro getBBox]
set dbu [$block getDbUnitsPerMicron]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation [$box xMin] [$box yMin]
$macro setPlacementStatus FIRM
puts "Bad case: [$macro getName] turned to [$macro getOrient]"

# Raise the north edge until the die is square
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
puts "Bad case: die made square, [expr {[$die dx] / double($dbu)}] um on each side"

# Move the clock pin to the middle of the north edge
set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.384} \
  -location [list [expr {round(([$die xMax] / 2.0 / $dbu - 0.012) / 0.048) * 0.048 + 0.012}] [expr {[$die yMax] / double($dbu) - 0.192}]]
puts "Bad case: clk moved to the north edge"

# Slide one pin east by two M5 tracks, keeping its edge and layer
set pin [[lindex [[$block findBTerm ms_rsp_in_valid] getBPins] 0] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
place_pin -pin_name ms_rsp_in_valid -layer M5 -pin_size {0.024 0.384} \
  -location [list [expr {$x + 0.096}] [expr {[$die yMin] / double($dbu) + 0.192}]]
puts [format "Bad case: ms_rsp_in_valid moved from %.3f to %.3f um on the south edge" $x [expr {$x + 0.096}]]

# Put a buffer in front of the second flop of chain 2
proc first_scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  error "Bad case: no scan flop on [$net getName]"
}
set first [first_scan_load [[$block findBTerm "scan_in\[2\]"] getNet]]
set second [first_scan_load [[$first findITerm QN] getNet]]
set scan_input [$second findITerm SI]
set shift_net [$scan_input getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] bad_case_scan_buffer]
set buffered_net [odb::dbNet_create $block bad_case_scan_net]
$scan_input disconnect
$scan_input connect $buffered_net
[$buffer findITerm Y] connect $buffered_net
[$buffer findITerm A] connect $shift_net
lassign [$second getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "Bad case: [$buffer getName] in front of [$second getName] on chain 2"

# Cut chain 4 at its first flop
set first [first_scan_load [[$block findBTerm "scan_in\[4\]"] getNet]]
[$first findITerm SI] disconnect
puts "Bad case: [$first getName] taken off scan_in\[4\]"

write_db $::env(RESULTS_DIR)/floorplan_bad.odb
