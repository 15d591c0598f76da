# index of the unit instance that holds a cell, or -1. The front end may name an array
# instance g_lane[2].u_lane, u_lane[2] or u_lane_2, with . or / between levels.
proc unit_index {name unit} {
  set name [string map {\\ {}} $name]
  foreach pattern [list \
      "(?:^|\[./\])g_${unit}\\\[(\\d+)\\\]\\.u_${unit}\[./\]" \
      "(?:^|\[./\])u_${unit}\\\[(\\d+)\\\]\[./\]" \
      "(?:^|\[./\])u_${unit}_?(\\d+)\[./\]"] {
    if {[regexp $pattern $name -> index]} {
      return $index
    }
  }
  return -1
}

proc in_unit {name unit} {
  return [regexp "^u_${unit}\[./\]" [string map {\\ {}} $name]]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# clock port that reaches a pin through buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    set next ""
    foreach name {CLK A} {
      set mterm [$master findMTerm $name]
      if {$mterm ne "NULL"} { set next [[$driver getInst] getITerm $mterm]; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}
