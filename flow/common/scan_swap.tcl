# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and threshold, and every
# falling-edge DFFLQN its SDFL. The scan flops store D as their plain twins
# do and have QN only, so the function is unchanged while scan_en is low. Flops with an asynchronous clear (the reset
# synchronizers) have no scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

set plain_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx} $master_name]} {
    lappend plain_flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
    lappend other_flops "[$inst getName] ($master_name)"
  }
}

foreach inst $plain_flops {
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
}
global_connect

puts "scan swap: [llength $plain_flops] flops swapped to SDFH or SDFL, [llength $other_flops] left without a scan twin"
foreach entry $other_flops {
  puts "scan swap: kept $entry"
}
