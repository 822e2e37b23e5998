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


# H-TREE NETS
proc tree_net {name} {
  return [expr {$name in {clk htree_bar} || [string match htree_column_*_net $name] || [string match htree_leaf_*_net $name]}]
}
