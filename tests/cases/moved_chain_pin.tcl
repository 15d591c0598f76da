# psum_out_data[5] moved six M5 tracks east no longer lines up with psum_in_data[5], which the
# pin order measurement must report.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/units.tcl

read_db $::env(ULC_DATABASE)
set block [ord::get_db_block]
set pin [$block findBTerm {psum_out_data[5]}]
if {$pin eq "NULL"} {
  error "no port psum_out_data\[5\]"
}
set box [$pin getBBox]
set x [expr {[um [$box xCenter]] + 6 * 0.048}]
set y [um [$box yCenter]]
place_pin -pin_name {psum_out_data[5]} -layer M5 -location [list $x $y] -pin_size {0.048 0.384} -force_to_die_boundary
puts [format "moved psum_out_data\[5\] from %.3f to %.3f um" [um [$box xCenter]] [um [[$pin getBBox] xCenter]]]
write_db $::env(ULC_CASE)
