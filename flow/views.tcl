set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set ram_masters {fakeram_256x64 fakeram_256x128}
set design ulc_slice

set view $::env(ULC_VIEW)
set database $::env(ULC_DATABASE)
set views $::env(ULC_VIEWS)
set corner [expr {[info exists ::env(ULC_CORNER)] ? $::env(ULC_CORNER) : ""}]
set mode [expr {[info exists ::env(ULC_MODE)] ? $::env(ULC_MODE) : "func"}]
if {$view ni {lef liberty netlist spef sdc}} {
  error "views: ULC_VIEW is '$view', not one of lef liberty netlist spef sdc"
}
if {$view in {liberty spef} && $corner ni {slow fast}} {
  error "views: the $view view needs ULC_CORNER slow or fast, not '$corner'"
}
if {![file exists $database]} {
  error "views: no database $database"
}
file mkdir $views
set_thread_count $::env(NUM_CORES)

source $flow_dir/clock_tree.tcl

proc unrouted_nets {block} {
  set missing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr missing }
  }
  return $missing
}

# abstract and netlist
# The netlist leaves out taps, fill and decap, which have no logic.
if {$view in {lef netlist}} {
  read_db $database
  set block [ord::get_db_block]
  if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  } else {
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
      if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical $master
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
  }
  puts "views: wrote the $view view of $database"
  exit
}

# parasitics
# ASAP7 has one set of extraction rules, so both corners are extracted alike and differ only
# in the name under which the Liberty view reads them.
if {$view eq "spef"} {
  read_db $database
  set block [ord::get_db_block]
  set missing [unrouted_nets $block]
  if {$missing} {
    error "views: $database is not routed ($missing signal nets without wires), so no SPEF can be extracted"
  }
  if {![file exists $::env(ULC_RCX_RULES)]} {
    error "views: no extraction rules $::env(ULC_RCX_RULES)"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ULC_RCX_RULES)
  write_spef $views/${design}_$corner.spef
  puts "views: wrote the $corner SPEF of $database"
  exit
}

# libraries
# A timing view is written with its own corner alone. With both loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
if {$view eq "liberty"} {
  set corners [list $corner]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach name $corners {
  set code [dict get {slow SS fast FF} $name]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $name [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    }
  }
  foreach ram $ram_masters {
    read_liberty -corner $name $lib_dir/$ram.lib
  }
}

read_db $database
set block [ord::get_db_block]
source $flow_dir/settings.tcl
set ::clock_tree_built [clock_tree_built $block]

# constraints
if {$view eq "sdc"} {
  read_sdc $root/constraints/$mode.sdc
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "views: wrote the $mode constraints of $database, clock tree built $::clock_tree_built"
  exit
}

# timing model
# write_timing_model counts the clock port's driving cell into every arc, so the functional
# constraints are read from a copy without set_driving_cell.
set work $views/work
file mkdir $work
set source [open $root/constraints/func.sdc]
set copy [open $work/func_$corner.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
  error "views: found no set_driving_cell in the functional constraints"
}
read_sdc $work/func_$corner.sdc

if {[info exists ::env(ULC_SPEF)] && $::env(ULC_SPEF) ne ""} {
  if {![file exists $::env(ULC_SPEF)]} {
    error "views: no SPEF $::env(ULC_SPEF)"
  }
  read_spef -corner $corner $::env(ULC_SPEF)
  set parasitics $::env(ULC_SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote the $corner Liberty view of $database, parasitics from $parasitics, clock tree built $::clock_tree_built"
