# Bad floorplan for the floorplan check

# Turn one directory macro so that its pins face away from its channel and
# move the core clock to the north edge. The floorplan check must reject
# both, and the routing layer setting that its self-test raises to M8.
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

# Move the clock pin to the middle of the north edge
set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.384} \
  -location [list [expr {round(([$die xMax] / 2.0 / $dbu - 0.012) / 0.048) * 0.048 + 0.012}] [expr {[$die yMax] / double($dbu) - 0.192}]]
puts "Bad case: clk moved to the north edge"

write_db $::env(RESULTS_DIR)/floorplan_bad.odb
