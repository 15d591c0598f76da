set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/legalize.tcl

read_db $::env(ULC_BUILD)/3_pdn.odb
source $flow_dir/settings.tcl
set ::scan_free 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]

# chain port registers at their pins
# Each chain port's register is set into the rows beside its pin and held there through global
# placement, in as many staggered rows as the pin pitch needs for a flop and its padding. Left to
# the placer, the north register was drawn along the chain band towards the middle stage, up to
# 75 um from its pins, and its output buffers out of the band (run 29).
# A port reaches its register through at most three single cells, such as the reset gate of a
# valid bit or the inverter behind a flop's QN.
proc port_register {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    for {set depth 0} {$depth < 4} {incr depth} {
      set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
      foreach inst $sinks {
        if {[[$inst getMaster] isSequential]} { return $inst }
      }
      if {[llength $sinks] != 1} { return NULL }
      set outputs [lmap iterm [[lindex $sinks 0] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {[llength $outputs] != 1} { return NULL }
      set net [[lindex $outputs 0] getNet]
    }
    return NULL
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} { return NULL }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pad_width [expr {$::env(ULC_DPL_PAD) * $site_width}]
set core [$block getCoreArea]
set port_registers {}
foreach side {south north} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp [dict get {south {^psum_in_} north {^psum_out_}} $side] [$bterm getName]]} continue
    set register [port_register $bterm]
    if {$register eq "NULL"} { error "place: port [$bterm getName] has no register" }
    lappend ports [list [[$bterm getBBox] xCenter] $register]
  }
  set ports [lsort -integer -index 0 $ports]
  set pitch [$core dx]
  set widest 0
  for {set index 0} {$index < [llength $ports]} {incr index} {
    lassign [lindex $ports $index] x register
    set widest [expr {max($widest, [[$register getMaster] getWidth] + 2 * $pad_width)}]
    if {$index} { set pitch [expr {min($pitch, $x - [lindex $ports $index-1 0])}] }
  }
  set depth [expr {int(ceil(double($widest) / $pitch))}]
  set levels [lsort -integer -unique -[dict get {south increasing north decreasing} $side] \
    [lmap row [$block getRows] { [$row getBBox] yMin }]]
  set index 0
  foreach entry $ports {
    lassign $entry x register
    set y [lindex $levels [expr {$index % $depth}]]
    set row NULL
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { set row $candidate }
    }
    if {$row eq "NULL"} { error "place: no row at [um $y] um under the pin of [$register getName]" }
    set x0 [[$row getBBox] xMin]
    set x [expr {$x0 + (($x - [[$register getMaster] getWidth] / 2 - $x0) / $site_width) * $site_width}]
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus LOCKED
    lappend port_registers $register
    incr index
  }
  puts "place: [llength $ports] $side port registers at their pins in $depth rows, pin pitch [format %.3f [um $pitch]] um"
}

# global placement
# Cells are padded by ULC_GPL_PAD sites on each side. The target density lies above every fenced
# region's padded density (register file about 0.61, lanes about 0.70 at two sites), or the placer
# never reaches its overflow target: at 0.55 it stopped at an overflow of 0.19 and either packed
# the ends of the north lane region to 95-100% (no padding) or left empty diamonds in the regions.
global_placement -timing_driven -routability_driven -density 0.75 \
  -pad_left $::env(ULC_GPL_PAD) -pad_right $::env(ULC_GPL_PAD)
foreach register $port_registers {
  $register setPlacementStatus PLACED
}

# scan chains
source $flow_dir/scan_stitch.tcl

# repair
# buffer_ports puts each buffer on its pin, outside the core, where the chain band's test in
# legalization misses it, so the north port buffers join the band here.
estimate_parasitics -placement
buffer_ports
set chain_group [$block findGroup chain]
foreach bterm [$block getBTerms] {
  if {![string match psum_out_* [$bterm getName]]} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getGroup] eq "NULL"} {
    $chain_group addInst [$driver getInst]
  }
}
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 75

# legalization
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
