set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: the design has no port scan_en"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# SWAP
# Each plain flop becomes its scan twin of the same drive and Vt, and keeps
# its name. SI stays open until the chains are stitched after placement.
set swapped 0
set left_alone {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9])} $master_name {SDF\1\2} twin_name]} {
    if {[string match DFFASR* $master_name]} {
      lappend left_alone "[$inst getName] ($master_name)"
    } elseif {[string match DFF* $master_name]} {
      error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

puts "scan swap: $swapped flops swapped to scan flops"
# Only the reset synchronizers' first flops should be listed here.
foreach entry $left_alone {
  puts "scan swap: asynchronous reset, left off the chains: $entry"
}
