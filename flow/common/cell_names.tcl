# NAMES
# An instance that carries the name of a net cannot stand in a Verilog netlist, and the SPEF node
# of that net then reads as a pin of the instance, so the net loses its parasitics (engine run e6,
# top run t15). Such an instance takes a suffix, which changes no cell, wire or timing view.
proc rename_cells_apart_from_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_cell
      incr renamed
    }
  }
  puts "instances renamed apart from their nets: $renamed"
}
