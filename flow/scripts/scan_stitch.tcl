# Scan chain stitching

# A synchronizer's first stage is always followed by its second stage, so
# that it drives nothing else and never ends a chain. SDFH has only QN, so
# every stage inverts the shifted data.
set block [ord::get_db_block]
set chain_counts {clk 8 ring_clk 1}

# The one flop that a synchronizer's first stage feeds
proc second_stage {first} {
  set ends [get_fanout -from [get_pins [$first getName]/QN] -endpoints_only -flat]
  if {[llength $ends] != 1} { return "" }
  return [sta::sta_to_db_inst [[lindex $ends 0] instance]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# Sort the scan flops by clock domain
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "Scan: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict set flops $inst [get_name [lindex $clocks 0]]
  if {[string match *sync_stage1* [$inst getName]]} {
    lappend first_stages $inst
  }
}

# Tie each synchronizer's first stage to its second stage
set units {}
set followers {}
foreach first $first_stages {
  set second [second_stage $first]
  if {$second eq "" || ![dict exists $flops $second] || [dict get $flops $second] ne [dict get $flops $first]} {
    error "Scan: synchronizer stage [$first getName] feeds no scan flop of its own domain"
  }
  dict set followers $second $first
}
dict for {inst domain} $flops {
  if {[dict exists $followers $inst]} {
    set members [list [dict get $followers $inst] $inst]
  } elseif {$inst in $first_stages} {
    continue
  } else {
    set members [list $inst]
  }
  set box [$inst getBBox]
  dict lappend units $domain [list [$box xMin] [$box yMin] $members]
}

# Cut each domain into strips by x and run a serpentine up each strip
set band [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 5}]
set chains {}
foreach domain [dict keys $chain_counts] {
  if {![dict exists $units $domain]} {
    error "Scan: no scan flops in the $domain domain"
  }
  set sorted [lsort -integer -index 0 [dict get $units $domain]]
  set count [dict get $chain_counts $domain]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members {}
    foreach unit [lrange $sorted [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {
      lassign $unit x y insts
      set row [expr {$y / $band}]
      lappend members [list $row [expr {$row % 2 ? -$x : $x}] $insts]
    }
    set order {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
      lappend order {*}[lindex $unit 2]
    }
    lappend chains [list $domain $order]
  }
}

# Connect each chain from its scan input to its scan output
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain domain scan_in scan_out length, then its flops from scan_in to scan_out; each stage inverts"
set index 0
foreach chain $chains {
  lassign $chain domain order
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Drive the scan output from the last flop in place of its tie cell
  set net [port_net "scan_out\[$index\]"]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver ne "NULL"} {
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "Scan: scan_out\[$index\] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$driver getInst]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  odb::dbNet_destroy $net
  set last [lindex $order end]

  puts $list_file "chain $index $domain scan_in\[$index\] scan_out\[$index\] [llength $order]"
  foreach inst $order {
    puts $list_file "  [string map {\\ {}} [$inst getName]]"
  }
  puts "Scan: chain $index in $domain, [llength $order] flops, from [[lindex $order 0] getName] to [$last getName]"
  incr index
}
close $list_file
puts "Scan: [llength $chains] chains written to $::env(RESULTS_DIR)/scan_chains.txt"

# Connect the supplies of the buffers that timing-driven placement added
global_connect
