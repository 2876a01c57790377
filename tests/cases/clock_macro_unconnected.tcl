# Bad clock tree for the clock check

# Leave the clock pin of the north-east directory macro unconnected, as if
# post_cts.tcl had not hung it on the register tree again. The clock check
# must count the macro clock pins and reject the database.
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]

# Disconnect the macro clock pin
set iterm [[$block findInst u_bank1.u_sram3.u_macro] findITerm clk]
puts "Bad case: u_bank1.u_sram3.u_macro/clk taken off [[$iterm getNet] getName]"
$iterm disconnect

write_db $::env(RESULTS_DIR)/clock_bad.odb
