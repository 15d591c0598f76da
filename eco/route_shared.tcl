# nets named in ULC_ECO_ROUTE_NETS
proc listed_nets {block} {
  set listed {}
  set names [open $::env(ULC_ECO_ROUTE_NETS)]
  foreach name [split [read $names] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: listed net $name is not in the block" }
    dict set listed [$net getName] $net
  }
  close $names
  return $listed
}

# a block via by its definition, which the scratch session writes and the splice compares
proc via_definition {via} {
  if {[$via hasParams]} {
    set params [$via getViaParams]
    set values {}
    foreach field {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure XBottomEnclosure
        YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin XTopOffset YTopOffset XBottomOffset YBottomOffset} {
      lappend values $field [$params get$field]
    }
    foreach field {BottomLayer CutLayer TopLayer} {
      lappend values $field [[$params get$field] getName]
    }
    return [list rule [[$via getViaGenerateRule] getName] $values]
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list boxes [lsort $boxes]]
}
