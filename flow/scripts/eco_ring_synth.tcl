# Ring node ECO on the synthesized netlist

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]
source [file join [file dirname [info script]] eco_ring_edit.tcl]
set ::eco_name "Ring ECO, synthesized netlist"
set ::eco_start [clock seconds]

# Edit the frozen synthesis as the routed database is edited
load_design $::env(ECO_INPUT) [file rootname $::env(ECO_INPUT)].sdc
ring_edit

# Write the reference netlist of the equivalence check
write_verilog $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
eco_note "PASS: wrote $::env(ECO_OUTPUT)"
