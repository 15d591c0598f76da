# A lane 0 flop with its clock pin left open, which the clock report must reject as a register
# without a clock arrival.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/units.tcl

read_db $::env(ULC_DATABASE)
set block [ord::get_db_block]
set opened ""
foreach inst [$block getInsts] {
  if {[unit_index [$inst getName] lane] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
    set opened $inst
    break
  }
}
if {$opened eq ""} {
  error "no lane 0 flop"
}
[$opened findITerm CLK] disconnect
puts "opened the clock pin of [$opened getName]"
write_db $::env(ULC_CASE)
