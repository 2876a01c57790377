# Snoop valid flop without reset for the four-state check

# Feed the flop behind ms_snp_out_valid from its own output through an
# inverter, so that it keeps its value and the reset never reaches it. From
# an unknown start the output stays unknown, which the four-state check must
# report. The design comes from NETLIST_CASE_ODB and the netlist goes to
# NETLIST_CASE_OUT.
read_db $::env(NETLIST_CASE_ODB)
set block [ord::get_db_block]

# Trace the port back through buffers and inverters to its flop
set inst [[[[$block findBTerm ms_snp_out_valid] getNet] getFirstOutput] getInst]
while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
  set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
}
if {![string match SDF* [[$inst getMaster] getName]]} {
  error "Bad case: ms_snp_out_valid is driven by [$inst getName], not by a scan flop"
}

# Close the loop from QN to D
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] bad_case_inverter]
set hold [odb::dbNet_create $block bad_case_hold]
[$inverter findITerm A] connect [[$inst findITerm QN] getNet]
[$inverter findITerm Y] connect $hold
[$inst findITerm D] disconnect
[$inst findITerm D] connect $hold
puts "Bad case: [$inst getName] now holds its own value"

write_verilog $::env(NETLIST_CASE_OUT)
