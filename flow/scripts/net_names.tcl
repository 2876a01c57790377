# Net names apart from instance names, ahead of the first extraction
#
# In a SPEF file an internal node of a net is written NET:N and a pin of an
# instance INST:PIN. Where a net has the same name as an instance, the
# reader takes the net's nodes for pins of that instance and drops them
# (STA-1652). The trunk's node and group nets carry their buffers' names
# (pre_cts.tcl), and on run 041's routed database the three nets at the top
# of the trunk lost their parasitics that way: the clock read 19 ps early at
# every register. Each such net gets the suffix _net here; the wires stay.
#
# Reads NAMES_INPUT and writes NAMES_OUTPUT, each with its SDC, in the
# results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NAMES_INPUT) [file rootname $::env(NAMES_INPUT)].sdc
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    utl::error FLW 911 "net $name cannot take the name $new, which is taken"
  }
  $net rename $new
  puts "Net names: $name renamed $new"
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::error FLW 912 "net [$net getName] still has an instance's name"
  }
}
puts "Net names: $renamed nets renamed, no net has an instance's name"
orfs_write_db $::env(RESULTS_DIR)/$::env(NAMES_OUTPUT)
write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $::env(NAMES_OUTPUT)].sdc
