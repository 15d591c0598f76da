set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl

read_db $::env(ULC_BUILD)/3_pdn.odb
source $flow_dir/settings.tcl
set ::scan_free 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -routability_driven -density 0.62

# scan chains
source $flow_dir/scan_stitch.tcl

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 75

# legalization
# Repair buffers join no group. Those named inside u_rf or a lane are added to its region, so
# the detailed placer keeps them there and does not push them out of the fence. Other buffers
# left inside a fence may have to pass a whole region, so the displacement limit is raised.
proc legalize {block} {
  set unit_groups {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      dict set unit_groups [unit_index [$inst getName] lane] [$inst getGroup]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set name [$inst getName]
    set lane [unit_index $name lane]
    if {[in_unit $name rf]} {
      [$block findGroup regfile] addInst $inst
    } elseif {$lane >= 0 && [dict exists $unit_groups $lane]} {
      [dict get $unit_groups $lane] addInst $inst
    }
  }
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set region_area 0.0
    foreach box [$region getBoundaries] {
      set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    puts [format "place: region %s holds %d cells at %.0f%%" [$group getName] \
      [llength [$group getInsts]] [expr {100 * $area / $region_area}]]
  }
  if {[catch {detailed_placement -max_displacement {1500 300}} message]} {
    write_db $::env(ULC_BUILD)/4_place_failed.odb
    error $message
  }
}
legalize $block

# Legalization carries some cells far out of the fences, so timing is repaired once more.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 75
legalize $block
global_connect
optimize_mirroring
check_placement -verbose
write_db $::env(ULC_BUILD)/4_place.odb

# picture
# Standard cells are drawn only at 0.25 um a pixel or finer, so the picture is halved afterwards.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(ULC_BUILD)/4_place_full.png
exec python3 $flow_dir/picture.py $::env(ULC_BUILD)/4_place_full.png $::env(ULC_BUILD)/4_place.png
