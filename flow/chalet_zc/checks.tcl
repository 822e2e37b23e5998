# SUPPLIES
# Every supply pin must sit on its net and each net must form one grid with the engines' pins. The
# bump pins exist from the bump stage on, and the grid is checked from them after that.
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "unconnected supply pins ([llength $loose]): [lrange $loose 0 9]"
  }
  foreach net {VDD VSS} {
    set terminals {}
    if {[[ord::get_db_block] findBTerm $net] eq "NULL"} {
      set terminals -dont_require_terminals
    }
    check_power_grid -net $net {*}$terminals -error_file $::env(REPORT_DIR)/grid_$net.rpt
  }
}

# CONSTRAINTS
# Any warning while the SDC is read means a name that matches nothing or a malformed command.
proc read_constraints {sdc} {
  tee -variable messages "read_sdc $sdc"
  set found [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if {[llength $found]} {
    error "$sdc: [join $found {; }]"
  }
}

# PORT REFERENCE
# The SDC times its ports from the register whose clock arrival is nearest the mean, and picks it
# when it is read. The stages read it once before the parasitics, so that the tree's nets are known
# as clock nets, and again through this proc after each estimate, as sign-off reads it after the
# SPEF. The register chosen is printed, so a log shows which reference a repair worked to.
proc read_port_reference {sdc} {
  array unset ::clock_arrival::chosen
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "port reference $key: [get_full_name $::clock_arrival::chosen($key)]"
  }
}

proc check_constrained {} {
  with_output_to_variable found { check_setup -verbose }
  if {[string trim $found] ne ""} {
    puts $found
    error "check_setup is not clean"
  }
}

# H-TREE CORRIDOR
# No supply shape may enter the routing blockages that hold the clock's M6 and M7 corridor.
proc check_reserved_tracks {} {
  set block [ord::get_db_block]
  set clashes 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            set via [$wire getBlockVia]
            if {$via eq "NULL"} { set via [$wire getTechVia] }
            if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
            set shapes [list $wire]
          } elseif {[$wire getTechLayer] eq $layer} {
            set shapes [list $wire]
          } else {
            continue
          }
          foreach shape $shapes {
            if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
              incr clashes
            }
          }
        }
      }
    }
  }
  if {$clashes} {
    error "$clashes supply shapes enter the H-tree corridor"
  }
}
