read_db $::env(ULC_ECO_DATABASE)
set block [ord::get_db_block]
set out [open $::env(ULC_ECO_BOXES) w]
set die [$block getDieArea]
puts $out [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $out [list macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[string match *eco_* [$inst getName]]} {
    puts $out [list cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach list $::env(ULC_ECO_NET_LISTS) {
  set names [open $list]
  foreach name [split [string trim [read $names]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        puts $out [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  close $names
}
close $out
