# Broken scan chain for the scan shift check

# Reconnect the third flop of chain 3 to the first, so that the second flop
# drops out of the chain. The chain is then one stage shorter than the chain
# file says and its inversion flips, which the scan shift check must report.
# The design comes from NETLIST_CASE_ODB and the netlist goes to
# NETLIST_CASE_OUT.
read_db $::env(NETLIST_CASE_ODB)
set block [ord::get_db_block]

# Find the scan flop whose scan input a net reaches, through buffers
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* $master]} {
      set found [next_stage [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Walk the first three stages from scan_in[3]
set first [next_stage [[$block findBTerm {scan_in[3]}] getNet]]
set second [next_stage [[$first findITerm QN] getNet]]
set third [next_stage [[$second findITerm QN] getNet]]
if {$first eq "" || $second eq "" || $third eq ""} {
  error "Bad case: chain 3 does not start with three scan flops"
}

# Bypass the second stage
set scan_input [$third findITerm SI]
$scan_input disconnect
$scan_input connect [[$first findITerm QN] getNet]
puts "Bad case: [$second getName] bypassed, [$third getName] now follows [$first getName]"

write_verilog $::env(NETLIST_CASE_OUT)
