set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl

read_db $::env(ULC_BUILD)/5_slew.odb
source $flow_dir/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]
set swaps $::env(ULC_BUILD)/5_vt_swaps.txt
set step $::env(ULC_VT_STEP)
if {$step ni {choose apply}} {
  error "vt swap: ULC_VT_STEP is '$step', not choose or apply"
}

proc base_name {master} {
  return [regsub {_ASAP7_75t_(L|SL)$} $master {}]
}

# The swaps are chosen in one session and applied in another on a fresh read of the database.
# In the choosing session the global router's callback drops the wires of every net on a swapped
# cell (run 15), and routing those nets again stopped with DRT-1231 (run 19). An LVT cell and its
# SLVT twin share footprint and pin shapes, so swapMaster keeps every wire and the SPEF stays valid.
if {$step eq "apply"} {
  set source [open $swaps]
  set swapped 0
  foreach line [split [read $source] \n] {
    if {$line eq ""} continue
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "vt swap: no cell $name" }
    if {[[$inst getMaster] getName] ne $from} { error "vt swap: $name is [[$inst getMaster] getName], not $from" }
    if {[base_name $from] ne [base_name $to]} { error "vt swap: $from and $to are not one function" }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} { error "vt swap: no master $to" }
    if {![$inst swapMaster $master]} { error "vt swap: $name could not take $to" }
    incr swapped
  }
  close $source

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} { error "vt swap: $unrouted nets without wires after $swapped swaps" }
} else {
  # Without global routes in the session, the first cell swap stopped in the global router's
  # callback (segfault), so the routes are built first and only serve that callback.
  global_route -congestion_iterations 0 -allow_congestion
}

# timing on the SPEF
# The port delays follow the mean clock arrival at the port registers, which the first reading
# took without parasitics, so the constraints are read again on the SPEF.
estimate_parasitics -placement
read_spef -corner slow $::env(ULC_BUILD)/5_slew.spef
read_spef -corner fast $::env(ULC_BUILD)/5_slew.spef
read_sdc $::env(ULC_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$step eq "apply"} {
  puts "vt swap: $swapped cells swapped, every wire kept"
  write_db $::env(ULC_BUILD)/5_vt.odb
  exit
}

# flops stay LVT
set_dont_use [get_lib_cells */SDFH*_ASAP7_75t_SL]

# Sign-off read setup 0.9 ps below the repair stage's SPEF at SS (run 20), and the release
# aims at +15 ps there, so paths are swapped up to a margin of 20 ps.
set margin 20
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# hold buffers on setup paths
# The chain inputs took two HB4xp67 each in the hold repair on global routes, and on run 21's
# repaired block they held 48 ps of hold at FF and limited setup at SS to 11.9 ps. A hold buffer
# on a path below the margin takes its SLVT twin where every path through it keeps 30 ps of hold.
set hold_floor 30
set hold_twins [get_lib_cells {*/HB1xp67_*_SL */HB2xp67_*_SL */HB3xp67_*_SL */HB4xp67_*_SL}]
unset_dont_use $hold_twins
set candidates {}
foreach inst [$block getInsts] {
  if {![string match HB*xp67_ASAP7_75t_L [[$inst getMaster] getName]]} continue
  set pin [get_pins "[$inst getName]/Y"]
  if {![llength $pin]} { error "vt swap: no output pin on [$inst getName]" }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup ne "INF" && $setup < $margin && $hold ne "INF" && $hold >= $hold_floor} { lappend candidates $inst }
}
foreach inst $candidates {
  set twin [regsub {_L$} [[$inst getMaster] getName] {_SL}]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
}
puts "vt swap: [llength $candidates] hold buffers on setup paths to SLVT"
set_dont_use $hold_twins

# After replace_cell the resizer's next repair stopped with EST-0104 (inconsistent parasitics
# state, run 27), so the parasitics are read again. The swaps change no wire.
estimate_parasitics -placement
read_spef -corner slow $::env(ULC_BUILD)/5_slew.spef
read_spef -corner fast $::env(ULC_BUILD)/5_slew.spef
read_sdc $::env(ULC_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The resizer counts the hold buffers among the buffers' Vt twins and took an HB4xp67 to a
# BUFx4 in SLVT, so they are kept as they are.
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

repair_timing -setup -setup_margin $margin -sequence vt_swap
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# port registers short of hold
# The tree stage delays early port registers with clock buffers of their own, and one of them can
# miss hold on its input at FF after the routed repair, as psum_in_first did by 1.1 ps behind three
# such buffers on run 29's block. Those buffers take their SLVT twins, the one next to the register
# first, until the register keeps 2 ps of hold. Each brings its clock about 1 ps earlier at FF, well
# inside the port clock bar, and changes no wire.
set port_hold 2.0
set short {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $port_hold -group_path_count 1000 -endpoint_path_count 1] {
  lappend short [get_full_name [$path pin]]
}
foreach name $short {
  set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [get_property [get_pins $name] slack_min] < $port_hold} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match clkbuf_port_* [$driver getName]] || ![string match BUFx*_ASAP7_75t_L $master]} break
    if {[llength [$net getITerms]] != 2} break
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */[regsub {_L$} $master {_SL}]] 0]
    set net [[$driver findITerm A] getNet]
  }
  puts [format "vt swap: %s keeps %.1f ps of hold at FF" $name [get_property [get_pins $name] slack_min]]
}
report_worst_slack -min -digits 1

# drivers of slow nets
# The repair stage repairs slew before its new route, and the new wires can leave nets over the
# limit again, as 29 pins at up to 390 ps were on run 29's block: long nets of single-height
# inverters and one scan enable buffer of 30 loads. Their drivers take their SLVT twins, which drive
# about 15% faster and keep the wires.
set slew_limit [expr {0.32 * 0.98}]
set slow_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "INF" && $slew > $slew_limit * 1000.0} {
      dict set slow_drivers [[$driver getInst] getName] 1
      break
    }
  }
}
set swapped_drivers 0
foreach name [dict keys $slow_drivers] {
  set master [[[$block findInst $name] getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [string match SDFH* $master] || [string match ICG* $master]} continue
  replace_cell [get_cells $name] [lindex [get_lib_cells */[regsub {_L$} $master {_SL}]] 0]
  incr swapped_drivers
}
puts "vt swap: [dict size $slow_drivers] nets over [format %.0f [expr {$slew_limit * 1000}]] ps, $swapped_drivers drivers to SLVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# only masters may change
set list [open $swaps w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "vt swap: new cell $name" }
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] eq $master} continue
  if {[base_name [dict get $before $name]] ne [base_name $master]} {
    error "vt swap: $name changed from [dict get $before $name] to $master"
  }
  puts $list [list $name [dict get $before $name] $master]
  incr swapped
}
close $list
if {[dict size $before] != [llength [$block getInsts]]} { error "vt swap: cells were removed" }
puts "vt swap: $swapped cells chosen"
