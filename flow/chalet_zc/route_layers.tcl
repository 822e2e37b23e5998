# ROUTING LAYERS
# Clock nets that drive no register clock keep to M6 and M7, the H-tree's layers. The router
# applies the clock range to those nets only, and routes the leaf nets with the signals.
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)

# LAYER ADJUSTMENT
# The band carries every west-to-east net, so its horizontal layers (M2, M4, M6) overflow at the
# centre, where the channel, both engine columns' pins and the clock root meet. At placement M5 was
# 11% used and M7 under 1%. The upper layers, whose wide pitch the detailed router fills easily,
# keep more of their tracks.
set_global_routing_layer_adjustment M2-M3 $::env(TOP_ROUTE_ADJUST)
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-$::env(TOP_MAX_LAYER) 0.05

# WIRE RULES
# The router gives up a wide rule on a net in an overflowed region and then repeats every round of
# rip-up, once for each such net. With the 56 clock nets that carry one, the stage ran past half an
# hour, so every clock net is routed at the default width.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# H-TREE FIRST
# The clock range binds only while a net is routed without congestion. Routed with every other
# net, the bar left M6 for M2 to M5 over 40 um of the band's centre (run t12's first global route,
# 49 guides below M6). The H-tree's nets are therefore routed alone first, and the rest after
# them. The second route keeps the first one's guides, but it does not see their tracks, so the
# detailed router settles the few crossings on M6 and M7.
proc tree_net {name} {
  return [expr {$name in {clk htree_bar} || [string match htree_column_*_net $name] || [string match htree_leaf_*_net $name]}]
}

proc route_tree_first {args} {
  set tree {}
  set rest {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[tree_net [$net getName]]} {
      lappend tree [$net getName]
    } else {
      lappend rest [$net getName]
    }
  }
  set_nets_to_route $tree
  global_route -allow_congestion
  set_nets_to_route $rest
  global_route {*}$args
}
