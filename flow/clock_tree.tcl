# A clock port whose net, past any single buffers, reaches a clock pin has no tree yet.
proc clock_tree_built {block} {
  foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    set net [$bterm getNet]
    while {[llength [$net getITerms]] == 1} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
      set net [[$inst findITerm Y] getNet]
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk}} { return 0 }
    }
  }
  return 1
}
