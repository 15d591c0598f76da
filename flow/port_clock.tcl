# Port budgets count from the mean clock arrival at the port registers, and every port register
# must arrive within 5% of the period of that mean. Registers behind a clock gate come about 35 ps
# after those on plain leaves (run 08), so the early groups get clock buffers in front of them,
# one buffer a round, until each group lies within the tolerance of a common target. On a routed
# block the new nets are left to the repair's own estimate rather than estimating every net again.

# registers that capture from an input or launch to an output of the clock
proc port_registers {clock_name} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk rst_n hresetn}} { lappend inputs $port }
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

proc balance_port_clocks {block clock_name tolerance_ps rounds estimate} {
  set pins [port_registers $clock_name]
  puts "port clocks: [llength $pins] port registers on $clock_name"
  for {set round 1} {$round <= $rounds} {incr round} {

    # groups by clock driver
    # A gate whose every sink is a port register is delayed at its clock pin, and any other
    # group at the port registers' own clock pins.
    set groups [dict create]
    foreach pin $pins {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      dict lappend groups [[$driver getInst] getName] $pin
    }
    set arrivals {}
    dict for {driver group} $groups {
      set sum 0.0
      foreach pin $group {
        set sum [expr {$sum + [arrival_ps $pin]}]
      }
      dict set arrivals $driver [expr {$sum / [llength $group]}]
    }

    # target
    # The target is the 90th percentile of the first round's group arrivals, so that few groups
    # are late.
    set sorted [lsort -real [dict values $arrivals]]
    if {$round == 1} { set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]] }
    set early 0
    dict for {driver group} $groups {
      if {[dict get $arrivals $driver] >= $target - $tolerance_ps} continue
      incr early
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
        -location [list [um $x] [um $y]] -buffer_name clkbuf_port_${round}_$name -net_name clk_port_${round}_$name
    }
    puts [format "port clocks: round %d, target %.1f ps, spread %.1f to %.1f ps, %d of %d groups delayed" \
      $round $target [lindex $sorted 0] [lindex $sorted end] $early [dict size $groups]]
    if {!$early} break
    if {$estimate} { estimate_parasitics -placement }
  }
}
