set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/port_clock.tcl
source $eco_dir/place.tcl

read_db $::env(ULC_ECO_BASE)
source $flow_dir/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# cones
set registers {}
set gates [dict create]
set cones [open $::env(ULC_ECO_CONES)]
while {[gets $cones line] >= 0} {
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    gate { dict set gates [lindex $line 1] [lrange $line 2 end] }
  }
}
close $cones

proc family {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {} name
  return $name
}

proc is_buffer {master} {
  regexp {^(BUF|HB)[0-9]*x[0-9p]+f?_ASAP7} $master
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

# a net and its copies behind plain buffers
proc copies {net} {
  set result [list $net]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach member $front {
      foreach iterm [loads $member] {
        set inst [$iterm getInst]
        if {![is_buffer [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $result} {
          lappend result $output
          lappend next $output
        }
      }
    }
    set front $next
  }
  return $result
}

# the copy whose nearest pin lies closest, away from ports where possible
proc nearest_copy {net position} {
  set best ""
  set best_cost ""
  foreach copy [copies $net] {
    set cost [expr {[llength [$copy getBTerms]] ? 1e12 : 0}]
    set near 1e12
    foreach iterm [$copy getITerms] {
      set near [expr {min($near, [distance $position [center [$iterm getInst]]])}]
    }
    set cost [expr {$cost + $near}]
    if {$best eq "" || $cost < $best_cost} {
      set best $copy
      set best_cost $cost
    }
  }
  return $best
}

# buffers of the new netlist are dropped, and their loads read the buffer's input
set alias [dict create]
dict for {name gate} $gates {
  lassign $gate master pins
  if {[is_buffer $master]} {
    dict set alias [list net [lindex [dict get $pins Y] 1]] [dict get $pins A]
  }
}
proc resolve_alias {key} {
  while {[dict exists $::alias $key]} { set key [dict get $::alias $key] }
  if {[dict exists $::equivalent $key]} { return [list dbnet [dict get $::equivalent $key]] }
  return $key
}

# existing nets of the same function
# A net of the new cones whose function an existing net already has is taken from that net, and
# its cone is not copied. Copied whole, the cone of bus_read_data[4] tapped about 30 decode nets
# of the register block with up to 55 pins, each of which then had to be routed again among held
# wires, and the route of run 24 stalled at over 900 violations. The candidates are the nets in
# the fan-in of the register block's registers and clock gate enables, and equivalent.py matches
# them by simulation; sign-off's equivalence check proves the result.
proc db_key {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]]} {
      return [list pin [$inst getName] [[$iterm getMTerm] getName]]
    }
    return [list net [$net getName]]
  }
  return [list undriven [$net getName]]
}
set old_cones [open $::env(ULC_ECO_OLD_CONES) w]
set seen [dict create]
set front {}
foreach inst [$block getInsts] {
  if {![string match u_regs/* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} { lappend front [[$inst findITerm D] getNet] }
  if {[regexp {^ICG} $master]} { lappend front [[$inst findITerm ENA] getNet] }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set key [db_key $net]
    if {[lindex $key 0] ne "net"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      set pins {}
      foreach pin [$gate getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        lappend pins [[$pin getMTerm] getName] [db_key $pin_net]
        if {[$pin isInputSignal]} { lappend next $pin_net }
      }
      puts $old_cones [list gate [$gate getName] [[$gate getMaster] getName] $pins [[$iterm getMTerm] getName]]
    }
  }
  set front $next
}
close $old_cones
set libraries [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_*]
puts [exec python3 $eco_dir/equivalent.py $::env(ULC_ECO_CONES) $::env(ULC_ECO_OLD_CONES) $::env(ULC_ECO_EQUIVALENT) {*}$libraries]
set equivalent [dict create]
set file [open $::env(ULC_ECO_EQUIVALENT)]
while {[gets $file line] >= 0} {
  dict set equivalent [list {*}[lindex $line 0]] [lindex $line 1 1]
}
close $file

# nodes: gates to copy, up to the existing nets, and new registers
set output_of [dict create]
dict for {name gate} $gates {
  lassign $gate master pins output
  dict set output_of [dict get $pins $output] $name
}
set needed [dict create]
set front {}
foreach register $registers {
  lappend front [resolve_alias [dict get [lindex $register 3] D]]
}
while {[llength $front]} {
  set next {}
  foreach key $front {
    if {![dict exists $output_of $key]} continue
    set name [dict get $output_of $key]
    if {[dict exists $needed $name]} continue
    dict set needed $name 1
    lassign [dict get $gates $name] master pins output
    dict for {pin input} $pins {
      if {$pin ne $output} { lappend next [resolve_alias $input] }
    }
  }
  set front $next
}
set nodes [dict create]
set drivers [dict create]
dict for {name gate} $gates {
  lassign $gate master pins
  if {[is_buffer $master] || ![dict exists $needed $name]} continue
  set keyed {}
  dict for {pin key} $pins { lappend keyed $pin [resolve_alias $key] }
  dict set nodes $name [list gate $master $keyed]
}
set new_flops {}
set changed_flops {}
foreach register $registers {
  lassign $register kind name master pins mates
  set keyed {}
  dict for {pin key} $pins { lappend keyed $pin [resolve_alias $key] }
  if {$kind eq "new"} {
    dict set nodes $name [list flop $master $keyed]
    lappend new_flops $name
  } else {
    lappend changed_flops [list $name [resolve_alias [dict get $pins D]]]
  }
}
dict for {name gate} $gates {
  lassign $gate master pins output
  if {![is_buffer $master] && [dict exists $needed $name]} { dict set drivers [dict get $pins $output] $name }
}
foreach name $new_flops {
  dict set drivers [list pin $name QN] $name
}

# anchors: existing pins that a node connects to, on nets of a few loads
proc anchor {key} {
  if {[lindex $key 0] eq "dbnet"} {
    set net [$::block findNet [lindex $key 1]]
    if {[llength [loads $net]] > 16} { return "" }
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : [center [$driver getInst]]}]
  }
  if {[lindex $key 0] ne "pin"} { return "" }
  set inst [$::block findInst [lindex $key 1]]
  if {$inst eq "NULL"} { return "" }
  set net [[$inst findITerm [lindex $key 2]] getNet]
  if {[llength [loads $net]] > 16} { return "" }
  return [center $inst]
}
set links [dict create]
dict for {name node} $nodes {
  foreach {pin key} [lindex $node 2] {
    if {$pin eq "CLK"} continue
    dict lappend links $key $name
  }
}
foreach flop $changed_flops {
  lassign $flop name key
  dict lappend links $key "@$name"
}

# positions by averaging over neighbours, with anchors fixed
proc neighbours {name} {
  set result {}
  foreach {pin key} [lindex [dict get $::nodes $name] 2] {
    if {$pin eq "CLK"} continue
    set point [anchor $key]
    if {$point ne ""} { lappend result $point }
    foreach other [dict get $::links $key] {
      if {$other eq $name} continue
      if {[string index $other 0] eq "@"} {
        lappend result [center [$::block findInst [string range $other 1 end]]]
      } else {
        lappend result "#$other"
      }
    }
  }
  return $result
}
set mate_points [dict create]
foreach register $registers {
  lassign $register kind name master pins mates
  if {$kind ne "new" || [llength $mates] > 64} continue
  foreach mate $mates {
    set inst [$block findInst $mate]
    if {$inst ne "NULL"} { dict lappend mate_points $name [center $inst] }
  }
}
set position [dict create]
set neighbour_lists [dict create]
set xs {}
set ys {}
dict for {name node} $nodes {
  set list [neighbours $name]
  if {[dict exists $mate_points $name]} { lappend list {*}[dict get $mate_points $name] }
  dict set neighbour_lists $name $list
  foreach point $list {
    if {[string index $point 0] ne "#"} {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
}
set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
dict for {name node} $nodes { dict set position $name $middle }
for {set round 0} {$round < 200} {incr round} {
  dict for {name list} $neighbour_lists {
    set x 0.0
    set y 0.0
    foreach point $list {
      if {[string index $point 0] eq "#"} { set point [dict get $position [string range $point 1 end]] }
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    if {[llength $list]} {
      dict set position $name [list [expr {int($x / [llength $list])}] [expr {int($y / [llength $list])}]]
    }
  }
}

# new registers, as scan flops in LVT
set added {}
set touched [dict create]
set created_nets [dict create]
set net_of [dict create]
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::created_nets [$net getName] 1
  return $net
}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
foreach name $new_flops {
  lassign [dict get $nodes $name] kind master pins
  regexp {^DFFHQNx(\d)_} $master -> drive
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  lappend added $inst
  set net [new_net "eco_net_[llength [dict keys $created_nets]]"]
  [$inst findITerm QN] connect $net
  dict set net_of [list pin $name QN] $net
}

# resolved net of a key, for a load at a position
proc key_net {key position} {
  set key [resolve_alias $key]
  if {[dict exists $::net_of $key]} {
    return [nearest_copy [dict get $::net_of $key] $position]
  }
  switch [lindex $key 0] {
    dbnet { return [nearest_copy [$::block findNet [lindex $key 1]] $position] }
    port { return [nearest_copy [[$::block findBTerm [lindex $key 1]] getNet] $position] }
    pin {
      set inst [$::block findInst [lindex $key 1]]
      if {$inst eq "NULL"} { error "eco patch: [lindex $key 1] is not in the database" }
      return [nearest_copy [[$inst findITerm [lindex $key 2]] getNet] $position]
    }
  }
  return ""
}

# an existing gate of the same function on the same inputs, or ""
proc twin {master inputs} {
  set first [lindex $inputs 0]
  set others [concat {*}[lrange $inputs 1 end]]
  foreach copy [copies [lindex $first 1]] {
    foreach iterm [loads $copy] {
      if {[[$iterm getMTerm] getName] ne [lindex $first 0]} continue
      set inst [$iterm getInst]
      if {[family [[$inst getMaster] getName]] ne [family $master] || $inst in $::added} continue
      set same 1
      foreach {pin net} $others {
        set other [$inst findITerm $pin]
        if {$other eq "NULL" || [$other getNet] eq "NULL" || [$other getNet] ni [copies $net]} {
          set same 0
          break
        }
      }
      if {$same} { return $inst }
    }
  }
  return ""
}

# gates in order of their inputs
set pending {}
dict for {name node} $nodes {
  if {[lindex $node 0] eq "gate"} { lappend pending $name }
}
set reused 0
set serial 0
while {[llength $pending]} {
  set progress 0
  set waiting {}
  foreach name $pending {
    lassign [dict get $nodes $name] kind master pins
    set place [dict get $position $name]
    set inputs {}
    set output_pin ""
    set ready 1
    foreach {pin key} $pins {
      if {[dict exists $drivers $key] && [dict get $drivers $key] eq $name} {
        set output_pin $pin
        continue
      }
      if {[lindex $key 0] eq "net" && ![dict exists $net_of $key]} {
        set ready 0
        break
      }
      lappend inputs [list $pin [key_net $key $place]]
    }
    if {!$ready} {
      lappend waiting $name
      continue
    }
    set progress 1
    set flat {}
    foreach input $inputs { lappend flat {*}$input }
    set match [expr {[llength $inputs] ? [twin $master $inputs] : ""}]
    if {$match ne ""} {
      dict set net_of [dict get [lindex [dict get $nodes $name] 2] $output_pin] [[$match findITerm $output_pin] getNet]
      incr reused
      continue
    }
    set prefix [join [lrange [split $name /] 0 end-1] /]
    set inst [odb::dbInst_create $block [$db findMaster $master] "$prefix/eco_[incr serial]"]
    lappend added $inst
    $inst setLocation {*}$place
    foreach {pin net} $flat {
      [$inst findITerm $pin] connect $net
      touch $net
    }
    set net [new_net "$prefix/eco_net_$serial"]
    [$inst findITerm $output_pin] connect $net
    dict set net_of [dict get [lindex [dict get $nodes $name] 2] $output_pin] $net
  }
  if {!$progress} { error "eco patch: [llength $waiting] gates wait on inputs that never come" }
  set pending $waiting
}
puts "eco patch: [llength $added] cells added, $reused gates taken from the existing netlist"

# data inputs of the registers
set old_nets {}
foreach flop $changed_flops {
  lassign $flop name key
  set inst [$block findInst $name]
  set iterm [$inst findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  set net [key_net $key [center $inst]]
  $iterm connect $net
  touch $net
}
foreach name $new_flops {
  set inst [$block findInst $name]
  set place [dict get $position $name]
  $inst setLocation {*}$place
  set key [dict get [lindex [dict get $nodes $name] 2] D]
  set net [key_net $key $place]
  [$inst findITerm D] connect $net
  touch $net
}

# dead gates
set removed {}
set front $old_nets
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master] || [$net getSigType] eq "CLOCK"} continue
      lappend removed [$inst getName]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
          touch [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  set front $next
}
puts "eco patch: [llength $removed] dead cells removed"

# clocks of the new registers
# Each takes the nearest leaf of its own group that clocks no port register, so that the port
# registers' arrivals do not move.
set port_sinks [dict create]
foreach pin [port_registers clk] {
  dict set port_sinks [[sta::sta_to_db_pin $pin] getInst] 1
}
foreach register $registers {
  lassign $register kind name master pins mates
  if {$kind ne "new"} continue
  set inst [$block findInst $name]
  set place [dict get $position $name]
  set candidates {}
  foreach mate $mates {
    set other [$block findInst $mate]
    if {$other eq "NULL"} continue
    set net [[$other findITerm CLK] getNet]
    if {$net ne "NULL" && $net ni $candidates} { lappend candidates $net }
  }
  set best ""
  foreach net $candidates {
    set port_leaf 0
    set near 1e12
    foreach iterm [$net getITerms] {
      if {[dict exists $port_sinks [$iterm getInst]]} { set port_leaf 1 }
      if {[$iterm isInputSignal]} { set near [expr {min($near, [distance $place [center [$iterm getInst]]])}] }
    }
    if {!$port_leaf && ($best eq "" || $near < $best_near)} {
      set best $net
      set best_near $near
    }
  }
  if {$best eq ""} { error "eco patch: no leaf of its group without port registers for $name" }
  [$inst findITerm CLK] connect $best
  touch $best
  puts [format "eco patch: %s clocked by %s, nearest sink %.1f um away" $name [$best getName] [um $best_near]]
}

# scan chains
proc scan_next {net} {
  foreach copy [copies $net] {
    foreach iterm [loads $copy] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
  }
  return ""
}
proc chains {} {
  set result {}
  for {set chain 0} {$chain < 7} {incr chain} {
    set flops {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set si [scan_next $net]] ne ""} {
      lappend flops [$si getInst]
      set net [[[$si getInst] findITerm QN] getNet]
    }
    lappend result $flops
  }
  return $result
}
set lengths {}
foreach flops [chains] { lappend lengths [llength $flops] }
puts "eco patch: clk chains of $lengths flops"
foreach name $new_flops {
  set inst [$block findInst $name]
  set place [dict get $position $name]
  set clock [[$inst findITerm CLK] getNet]
  set flops_by_chain [chains]
  set lengths {}
  foreach flops $flops_by_chain { lappend lengths [llength $flops] }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  foreach flops $flops_by_chain length $lengths {
    if {$length != $shortest} continue
    foreach flop [lrange $flops 0 end-1] successor [lrange $flops 1 end] {
      if {[dict exists $port_sinks $flop] || [dict exists $port_sinks $successor]} continue
      set cost [expr {[distance $place [center $flop]] + ([[$flop findITerm CLK] getNet] eq $clock ? 0 : 1e9)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $flop
        set best_cost $cost
      }
    }
  }
  set next [scan_next [[$best findITerm QN] getNet]]
  set scan_net [$next getNet]
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  touch $scan_net
  touch [[$best findITerm SE] getNet]
  puts "eco patch: $name stitched between [$best getName] and [[$next getInst] getName]"
}
set lengths {}
foreach flops [chains] { lappend lengths [llength $flops] }
puts "eco patch: clk chains of $lengths flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { error "eco patch: chains differ by more than one flop" }

# changed nets lose their wires
set changed {}
foreach name [lsort [dict keys [dict merge $touched $created_nets]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend changed $name
}

# placement
lassign [place_added $block $added ECO_FILLER_] removed_fillers displaced
foreach name $displaced {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {$name ni $changed} { lappend changed $name }
}
global_connect
check_placement -verbose

set out [open $::env(ULC_ECO_NETS) w]
puts $out [join $changed \n]
close $out
set out [open $::env(ULC_ECO_REMOVED) w]
puts $out [join [concat $removed $removed_fillers] \n]
close $out
puts "eco patch: [llength $changed] changed nets ([llength $displaced] of them displaced by new cells), [llength $added] cells added, [llength $removed] removed"
write_db $::env(ULC_ECO_OUT)
