# Registers kept apart in synthesis

# Keep the flip-flops of registers that the RTL holds twice
# opt_merge folds two registers with the same next state into one flip-flop,
# so one of the two RTL names is lost and the rtl check finds no partner for
# it. The pairs are request_looked and request_cmp_due, pop_mask[1] and
# pop_list[0], destination[2:0] and line[2:0] of the routed request flit (and
# the same bits of ms_req_out_flit after it), and running and core_rst_n_q.
set copied_registers {
  coucal_tracker*/$driver$request_looked
  coucal_tracker*/$driver$request_cmp_due
  coucal_tracker*/$driver$pop_list
  coucal_tracker*/$driver$pop_mask
  coucal_sel*/$driver$routed_flit.destination
  coucal_sel*/$driver$routed_flit.address
  coucal_egress*/$driver$ms_req_out_flit
  coucal_cfg*/$driver$running
  coucal_ha/$driver$core_rst_n_q
}

foreach register $copied_registers {
  select -assert-count 1 $register t:\$dff %i
  setattr -set keep 1 $register
  puts "keep_registers: $register"
}
