# Show that the ECO's wire check fails when the routed wires stay in place
#
# Run from the repository on a routed database, for example run 045's
# 5_3_named.odb:
#   PROBE_ODB=build/a0/results/asap7/coucal_ha/a0/5_3_named.odb \
#     openroad -no_init -exit runs/eco_wire_check_probe.tcl
# It starts the incremental global route with the wires in place, as the
# ECO did before eco_start_route, and calls eco_route, which must stop on
# its check that no signal net still has wires ahead of the detailed route.
# Exits with 0 only if eco_route failed on that check.
source [file join [file dirname [info script]] .. flow scripts eco_util.tcl]
proc log_cmd {args} { uplevel 1 $args }
set ::eco_name "Probe"
set ::eco_start [clock seconds]
set ::eco_stem probe
set ::eco_rules {}
set ::env(REPORTS_DIR) [file dirname [file normalize $::env(PROBE_ODB)]]
read_db $::env(PROBE_ODB)
set_thread_count 2
set_routing_layers -signal M2-M7
set_routing_layers -clock M6-M7
global_route -start_incremental
if {[catch {eco_route} message] && [string match "*still has its wires ahead of the detailed route" $message]} {
  puts "PROBE PASS: eco_route stopped on its wire check: $message"
  exit 0
}
puts "PROBE FAIL: eco_route did not stop on its wire check"
exit 1
