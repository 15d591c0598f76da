# Port budgets count from the mean clock arrival at the port registers, and every port register
# must arrive within 5% of the period of that mean. Registers behind a clock gate come about 35 ps
# after those on plain leaves (run 08), so the early groups get clock buffers in front of them,
# one buffer a round, until each group lies within the tolerance of a common target. The tree
# stage aims at the 90th percentile of its placement estimate. The routed repair aims at the mean
# on the SPEF and also advances the groups that have come out late, since the placement estimate
# had put some groups 50 to 80 ps early that were late on the SPEF (run 09). New nets are left to
# the repair's own estimate. Left to the routed repair alone, the balancing changed enough of the
# routed block to send it to a new route (run 19).

# registers that capture from an input or launch to an output of the clock
proc port_registers {clock_name} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk}} { lappend inputs $port }
  }
  set pins [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$path is_check]} continue
    set pin [[$path target_clk_path] pin]
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0 && [get_property $pin direction] eq "input"} { dict set pins $name $pin }
  }
  set result {}
  dict for {name pin} $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq $clock_name} { lappend result $pin }
  }
  return $result
}

proc arrival_ps {pin} {
  return [get_property $pin arrival_max_rise]
}

# balancing buffer in front of a group, or "" where it has none
proc balancing_buffer {block driver} {
  set inst [$block findInst $driver]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set inst [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$inst eq "NULL"} { return "" }
    set inst [$inst getInst]
  }
  if {[string match *clkbuf_port_* [$inst getName]]} { return $inst }
  return ""
}

# the loads of a balancing buffer go back to its input net
# The resizer removes the buffer, since removing it with disconnect_pin and delete_instance left
# the parasitics estimate behind, and the next insert_buffer stopped with EST-0104 (run 12).
proc remove_balancing_buffer {block buffer} {
  set name [$buffer getName]
  set load ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} { set load $iterm }
  }
  if {$load eq "" || [llength [get_cells $name]] != 1} { error "port clocks: balancing buffer $name not found" }
  remove_buffers $name
  return [$load getNet]
}

# A late group that has no balancing buffer is advanced by one tree buffer: the clock pin of its
# gate, or those of up to four registers on a plain leaf, move to the net that feeds the leaf.
proc skip_leaf {block driver group} {
  set inst [$block findInst $driver]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pins [list [$inst findITerm CLK]]
  } elseif {[llength $group] <= 4} {
    set pins [lmap pin $group { sta::sta_to_db_pin $pin }]
  } else {
    return {}
  }
  set leaf_net [[lindex $pins 0] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {![string match clkbuf_leaf_* [$leaf getName]]} { return {} }
  set trunk [[$leaf findITerm A] getNet]
  foreach pin $pins {
    disconnect_pin [$leaf_net getName] [$pin getName]
    connect_pin [$trunk getName] [$pin getName]
  }
  return [list [$leaf_net getName] [$trunk getName]]
}

proc balance_port_clocks {block clock_name tolerance_ps rounds estimate {reference p90}} {
  set ::port_clock_nets {}
  set pins [port_registers $clock_name]
  puts "port clocks: [llength $pins] port registers on $clock_name"
  for {set round 1} {$round <= $rounds + 1} {incr round} {

    # groups by clock driver
    # A gate whose every sink is a port register is delayed at its clock pin, and any other
    # group at the port registers' own clock pins.
    set groups [dict create]
    set sum 0.0
    foreach pin $pins {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      dict lappend groups [[$driver getInst] getName] $pin
      set sum [expr {$sum + [arrival_ps $pin]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    set arrivals {}
    dict for {driver group} $groups {
      set sum 0.0
      foreach pin $group {
        set sum [expr {$sum + [arrival_ps $pin]}]
      }
      dict set arrivals $driver [expr {$sum / [llength $group]}]
    }

    # target
    # The tree stage takes the 90th percentile of the first round's group arrivals, so that few
    # groups are late, and later stages the mean over the port registers.
    set sorted [lsort -real [dict values $arrivals]]
    if {$reference eq "mean"} {
      set target $mean
    } elseif {$round == 1} {
      set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    }
    if {$round > $rounds} {
      puts [format "port clocks: after %d rounds, mean %.1f ps, spread %.1f to %.1f ps" $rounds $mean \
        [lindex $sorted 0] [lindex $sorted end]]
      break
    }
    set early 0
    set late 0
    dict for {driver group} $groups {
      set arrival [dict get $arrivals $driver]
      if {$reference eq "mean" && $arrival > $target + $tolerance_ps} {
        set buffer [balancing_buffer $block $driver]
        if {$buffer ne ""} {
          puts [format "port clocks: %s at %.1f ps, %s removed" $driver $arrival [$buffer getName]]
          set input [remove_balancing_buffer $block $buffer]
          lappend ::port_clock_nets [$input getName]
          incr late
        } elseif {[llength [set nets [skip_leaf $block $driver $group]]]} {
          puts [format "port clocks: %s at %.1f ps, moved to %s" $driver $arrival [lindex $nets 1]]
          lappend ::port_clock_nets {*}$nets
          incr late
        } else {
          puts [format "port clocks: %s late at %.1f ps with %d port registers, not advanced" $driver $arrival [llength $group]]
        }
        continue
      }
      if {$arrival >= $target - $tolerance_ps} continue
      incr early
      if {$reference eq "mean"} {
        puts [format "port clocks: %s at %.1f ps, delayed" $driver $arrival]
      }
      set inst [$block findInst $driver]
      set gate_sinks 0
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate_sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
      }
      if {$gate_sinks == [llength $group]} {
        set loads [get_pins -of_objects [get_cells $driver] -filter "lib_pin_name==CLK"]
        lassign [$inst getLocation] x y
      } else {
        set loads $group
        set x 0
        set y 0
        foreach pin $group {
          lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
      }
      set cell [expr {[llength $loads] > 4 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      set name [regsub -all {[^A-Za-z0-9]+} $driver _]
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [um $x] [um $y]] -buffer_name clkbuf_port_${::port_clock_stage}_${round}_$name \
        -net_name clk_port_${::port_clock_stage}_${round}_$name
      lappend ::port_clock_nets [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
    }
    puts [format "port clocks: round %d, mean %.1f ps, target %.1f ps, spread %.1f to %.1f ps, %d of %d groups delayed, %d advanced" \
      $round $mean $target [lindex $sorted 0] [lindex $sorted end] $early [dict size $groups] $late]
    if {!$early && !$late} break
    if {$estimate} { estimate_parasitics -placement }
  }
}
