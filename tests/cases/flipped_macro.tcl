# WB1 mirrored to MY turns its pins away from the scaler, which the floorplan check must reject.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/units.tcl

read_db $::env(ULC_DATABASE)
set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [unit_index [$inst getName] wbank] == 1} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setOrient MY
    set moved [$inst getBBox]
    $inst setLocation [expr {$x + [$box xMin] - [$moved xMin]}] [expr {$y + [$box yMin] - [$moved yMin]}]
    $inst setPlacementStatus FIRM
    incr flipped
  }
}
if {$flipped != 1} {
  error "found $flipped instances of weight bank 1"
}
write_db $::env(ULC_CASE)
