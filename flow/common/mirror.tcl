# CELL MIRRORING
# The tool's optimize_mirroring visits cells in an order that follows the session's memory layout:
# the same database with a longer environment or another working folder gave 15,151 or 15,152
# mirrored cells and a different placement, so two clean runs of one commit parted at the first
# detailed placement. This pass flips cells in name order instead, so its result depends on the
# database alone. A flip about the cell's vertical axis keeps its site and row, and moves only the
# x of its pins, so the gain of a flip is the change in the x span of the cell's nets.
proc mirror_cells {{max_pins 100}} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set flipped_orient {R0 MY MY R0 MX R180 R180 MX}

  # Pin x of every signal net with 2 to max_pins pins
  array set xs {}
  array set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set count [expr {[llength $iterms] + [llength $bterms]}]
    if {$count < 2 || $count > $max_pins} continue
    set id [$net getId]
    set list {}
    foreach bterm $bterms {
      set box [$bterm getBBox]
      lappend list [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach iterm $iterms {
      set xy [$iterm getAvgXY]
      if {[lindex $xy 0]} {
        set x [lindex $xy 1]
      } else {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      lappend pins([[$iterm getInst] getName]) [list $id [llength $list]]
      lappend list $x
    }
    set xs($id) $list
  }

  set span_before 0
  foreach id [array names xs] {
    incr span_before [expr {[tcl::mathfunc::max {*}$xs($id)] - [tcl::mathfunc::min {*}$xs($id)]}]
  }

  # Greedy flips in name order
  set candidates 0
  set flips 0
  foreach name [lsort [array names pins]] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    set x_min [$box xMin]
    set y_min [$box yMin]
    set mirror_sum [expr {$x_min + [$box xMax]}]
    incr candidates

    set by_net [dict create]
    foreach pin $pins($name) {
      dict lappend by_net [lindex $pin 0] [lindex $pin 1]
    }
    set gain 0
    set updated [dict create]
    dict for {id indices} $by_net {
      set list $xs($id)
      set old [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
      foreach index $indices {
        lset list $index [expr {$mirror_sum - [lindex $list $index]}]
      }
      set new [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
      incr gain [expr {$old - $new}]
      dict set updated $id $list
    }
    if {$gain <= 0} continue

    set orient [$inst getOrient]
    if {![dict exists $flipped_orient $orient]} continue
    $inst setOrient [dict get $flipped_orient $orient]
    # setOrient keeps the origin, which moves the box by the cell's width
    $inst setLocation $x_min $y_min
    dict for {id list} $updated {
      set xs($id) $list
    }
    incr flips
  }

  set span_after 0
  foreach id [array names xs] {
    incr span_after [expr {[tcl::mathfunc::max {*}$xs($id)] - [tcl::mathfunc::min {*}$xs($id)]}]
  }
  puts [format "mirror: %d of %d cells flipped, net x span %.1f to %.1f um" \
          $flips $candidates [expr {double($span_before) / $dbu}] [expr {double($span_after) / $dbu}]]
}
