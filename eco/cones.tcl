set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/libraries.tcl
foreach lef $::env(ULC_LEFS) {
  read_lef $lef
}
read_verilog $::env(ULC_ECO_NETLIST)
link_design ulc_slice
set block [ord::get_db_block]

proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# a cone net is named by what drives it: a copied gate, a register or macro pin, or a port
proc net_key {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  set iterm [driver $net]
  if {$iterm eq ""} { error "eco cones: [$net getName] has no driver" }
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list pin [$inst getName] [[$iterm getMTerm] getName]]
  }
  return [list net [$net getName]]
}

# registers that release 1.1 lacks
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ULC_ECO_BASE)
set base_registers [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  if {[is_register $inst]} { dict set base_registers [$inst getName] 1 }
}
# Synthesis numbers unnamed registers anew. A numbered register that release 1.1 lacks is taken
# as an old one where it duplicates a named register on the same D net, or where release 1.1's
# netlist of its module holds a register between nets of the same names.
set base_netlist [read [open $::env(ULC_ECO_BASE_NETLIST)]]

proc numbered_twin {inst} {
  set pins {}
  foreach pin {D QN} {
    lappend pins [lindex [split [[[$inst findITerm $pin] getNet] getName] /] end]
  }
  set prefix [join [lrange [split [$inst getName] /] 0 end-1] /]
  set header "\$ulc_slice.[string map {\\ {}} $prefix] ("
  set start [string first $header $::base_netlist]
  if {$start < 0} { return "" }
  set module [string range $::base_netlist $start [string first endmodule $::base_netlist $start]]
  set pattern [format {(_\d+_) \(\s*\.CLK\([^)]*\),\s*\.D\(%s\),\s*\.QN\(%s\)} {*}$pins]
  if {[regexp $pattern $module -> name]} { return $prefix/$name }
  return ""
}

set new_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $base_registers [$inst getName]]} continue
  if {![regexp {/_\d+_$} [$inst getName]]} {
    lappend new_registers $inst
    continue
  }
  set twin ""
  foreach load [[[$inst findITerm D] getNet] getITerms] {
    set other [$load getInst]
    if {$other ne $inst && [is_register $other] && [dict exists $base_registers [$other getName]]
        && ![regexp {/_\d+_$} [$other getName]]} {
      set twin [$other getName]
    }
  }
  if {$twin eq ""} { set twin [numbered_twin $inst] }
  if {$twin eq ""} { error "eco cones: [$inst getName] is numbered, new, and shares its D net with no named register" }
  puts "eco cones: [$inst getName] duplicates $twin"
}
puts "eco cones: [llength $new_registers] new registers"

# registers reached from the new ones through logic
set targets [dict create]
foreach inst $new_registers { dict set targets [$inst getName] $inst }
set front $new_registers
set seen [dict create]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set sink [$load getInst]
        if {[dict exists $seen [$sink getName]]} continue
        dict set seen [$sink getName] 1
        if {[is_register $sink]} {
          dict set targets [$sink getName] $sink
        } else {
          lappend next $sink
        }
      }
    }
  }
  set front $next
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [dict exists $seen [$bterm getName]]} {
    error "eco cones: port [$bterm getName] is reached"
  }
}

# fan-in cones of the targets
set out [open $::env(ULC_ECO_CONES) w]
set gates [dict create]
dict for {name inst} $targets {
  set master [[$inst getMaster] getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [net_key $net]
  }
  set kind [expr {[dict exists $base_registers $name] ? "changed" : "new"}]
  set mates {}
  if {$kind eq "new"} {
    foreach load [[[$inst findITerm CLK] getNet] getITerms] {
      set mate [$load getInst]
      if {[dict exists $base_registers [$mate getName]] && [[$load getMTerm] getName] eq "CLK"} {
        lappend mates [$mate getName]
      }
    }
  }
  puts $out [list register $kind $name $master $pins $mates]

  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[lindex [net_key $net] 0] ne "net"} continue
      set gate [[driver $net] getInst]
      if {[dict exists $gates [$gate getName]]} continue
      set pins {}
      set output ""
      foreach iterm [$gate getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [net_key $pin_net]
        if {[$iterm isInputSignal]} { lappend next $pin_net }
        if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
      }
      dict set gates [$gate getName] [list gate [$gate getName] [[$gate getMaster] getName] $pins $output]
    }
    set front $next
  }
}
dict for {name line} $gates {
  puts $out $line
}
close $out
puts "eco cones: [dict size $targets] registers, [dict size $gates] gates"
