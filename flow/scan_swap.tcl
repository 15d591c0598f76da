set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl

read_db $::env(ULC_BUILD)/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# flop swap
# Every DFFHQN becomes the SDFH of the same drive, which also has only QN. The reset
# synchronizers stay plain so that scan never drives a reset. SI joins D until the chains
# are stitched after placement, which keeps the function whatever scan_en does and adds no net.
set keep_out {^u_rst_(clk|hclk)[./]}
set swapped {}
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {[string match DFFHQx4* $old_master]} {
    error "[$inst getName] is a $old_master, which has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive vt]} continue
  set name [$inst getName]
  if {[regexp $keep_out $name]} continue

  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect [dict get $nets D]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict incr swapped [$master getName]
}

dict for {master count} $swapped {
  puts "scan: $count flops became $master"
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) stays out of the chains"
  }
}

write_db $::env(ULC_BUILD)/2_scan.odb
