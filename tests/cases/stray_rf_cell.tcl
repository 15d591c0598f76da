# One register file flop placed west of the regfile region, which the register file measurement
# must report.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/units.tcl

read_db $::env(ULC_DATABASE)
set block [ord::get_db_block]
set region [$block findRegion regfile]
if {$region eq "NULL"} {
  error "no region regfile"
}
set outer [lindex [$region getBoundaries] 0]
set moved ""
foreach inst [$block getInsts] {
  if {[in_unit [$inst getName] rf] && [string match SDFH* [[$inst getMaster] getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no register file flop"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$outer xMin] - [dbu 10.0]}] $y
puts "moved [$moved getName] 10 um west of the regfile region"
write_db $::env(ULC_CASE)
