# Scan flip-flop swap

# OpenROAD's scan_replace crashes on ASAP7, so each plain rising-edge
# flip-flop is rebuilt as its scan twin (DFFHQNxN to SDFHxN, same QN
# polarity) by odb. The flip-flops with an asynchronous reset (the reset
# synchronizers) have no scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "Scan: port scan_en drives no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      dict incr kept [$master getName]
    }
    continue
  }

  # Rebuild the instance on the scan master and move every connection over
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name

  # Connect the scan enable, the scan input follows at stitching
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flip-flops swapped to SDFH"
dict for {name count} $kept {
  puts "Scan: $count $name left without scan"
}
