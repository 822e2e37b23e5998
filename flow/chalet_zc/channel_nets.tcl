# CHANNEL NETS
# The rst_n channel keeps its repeaters through repair_design, whose wire length bound
# would otherwise stack buffers at the channel's mouth. The nets are dont_touch only around those
# calls: repair_timing stopped with ODB-0372 when one of its moves reached such a net (run t15).
proc channel_nets_fixed {flag} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach port {rst_n} {
    set net [[$block findBTerm $port] getNet]
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {([$pin isInputSignal] || [$pin isOutputSignal]) && [$pin getNet] ne "NULL"} {
          dict set nets [[$pin getNet] getName] [$pin getNet]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match channel_* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      if {([$pin isInputSignal] || [$pin isOutputSignal]) && [$pin getNet] ne "NULL"} {
        dict set nets [[$pin getNet] getName] [$pin getNet]
      }
    }
  }
  dict for {name net} $nets {
    $net setDoNotTouch $flag
  }
}
