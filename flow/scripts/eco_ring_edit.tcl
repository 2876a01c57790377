# Ring node ECO, the netlist edit

# The database keeps the netlist's escapes of bus brackets in its names
proc ring_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc ring_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

# Find the cell that drives a net, through any buffers
proc ring_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [ring_driver [ring_net $inst A]]
    }
    return $inst
  }
  eco_fail "net [$net getName] has no driving cell"
}

proc ring_master {inst expected} {
  set master [[$inst getMaster] getName]
  if {$master ne $expected} {
    eco_fail "[$inst getName] is $master, expected $expected"
  }
}

# Add a cell, placed at a flip-flop for the legalizer to move
proc ring_cell {master name near inputs} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    eco_fail "could not create $name ($master)"
  }
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_y]
  [$cell findITerm Y] connect $net
  if {[$near isPlaced]} {
    lassign [$near getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $net
}

proc ring_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Make the ring node's request and error flag read the core-reset synchronizer's output
proc ring_edit {} {
  # Find the flip-flops of the ring node that the patch reads or changes
  # The request flip-flop carries the name of the port that it drives.
  set request [ring_inst {u_ring.access_request$_SDFFE_PN0P_}]
  set error_flag [ring_inst {u_ring.frame[7]$_DFFE_PP_}]
  set core_ready [ring_inst {u_ring.core_ready$_SDFF_PN0_}]
  set acknowledge [ring_inst {u_ring.u_acknowledge_sync.q$_SDFF_PN0_}]
  set stage2 [ring_inst {u_ring.u_core_reset_sync.sync_stage2$_DFF_PN0_}]
  foreach bit {0 1 2} {
    set state($bit) [ring_inst "u_ring.state\[$bit\]\$_SDFFE_PN0P_"]
  }

  # Find the terms of the core-reset synchronizer's output
  # Synthesis folded the synchronizer's test-mode multiplexer into the cell
  # that drives core_ready's D input: (A1 | A2) & B & C, with A1 the test mode,
  # A2 the second stage, one of B and C the reset pin or not the test mode, and
  # the other the ring reset. The reset term is the one whose driver reads the
  # net on the synchronizer's own reset pin.
  set ready_cell [ring_driver [ring_net $core_ready D]]
  ring_master $ready_cell OA211x2_ASAP7_75t_L
  set stage2_cell [ring_driver [ring_net $ready_cell A2]]
  ring_master $stage2_cell INVx1_ASAP7_75t_L
  if {[ring_net $stage2_cell A] ne [ring_net $stage2 QN]} {
    eco_fail "[$ready_cell getName]/A2 is not the synchronizer's second stage"
  }
  set reset_net [ring_net $stage2 RESETN]
  set reset_term ""
  foreach pin {B C} {
    foreach iterm [[ring_driver [ring_net $ready_cell $pin]] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $reset_net} {
        set reset_term $pin
      }
    }
  }
  if {$reset_term eq ""} {
    eco_fail "neither B nor C of [$ready_cell getName] reads the core reset"
  }
  eco_note "core-ready input [$ready_cell getName]: test mode on A1, second stage on A2, core reset on $reset_term"

  # Rebuild the synchronizer's output
  set live [ring_cell OA21x2_ASAP7_75t_L eco_ring_ready_live $core_ready \
    [list A1 [ring_net $ready_cell A1] A2 [ring_net $ready_cell A2] B [ring_net $ready_cell $reset_term]]]

  # Let the request rise only while that output is high
  set request_q [ring_cell INVx1_ASAP7_75t_L eco_ring_request_q $request [list A [ring_net $request QN]]]
  set request_next [ring_cell OA21x2_ASAP7_75t_L eco_ring_request_next $request \
    [list A1 $request_q A2 $live B [ring_net $request D]]]
  ring_reconnect $request D $request_next

  # Set the reply's error flag when the access ends while that output is low
  # The access ends in state 2 with core_ready, the request and the
  # synchronized acknowledge high. All five flip-flops give only QN.
  set not_state [ring_cell NAND2x1_ASAP7_75t_L eco_ring_not_state $error_flag \
    [list A [ring_net $state(2) QN] B [ring_net $state(0) QN]]]
  set not_ending [ring_cell OR4x1_ASAP7_75t_L eco_ring_not_ending $error_flag \
    [list A [ring_net $state(1) QN] B [ring_net $core_ready QN] C [ring_net $request QN] D [ring_net $acknowledge QN]]]
  set reset_at_end [ring_cell NOR3x1_ASAP7_75t_L eco_ring_reset_at_end $error_flag \
    [list A $not_state B $not_ending C $live]]
  set error_next [ring_cell OR2x2_ASAP7_75t_L eco_ring_error_next $error_flag \
    [list A [ring_net $error_flag D] B $reset_at_end]]
  ring_reconnect $error_flag D $error_next
  eco_note "seven cells added to the ring node"
}
