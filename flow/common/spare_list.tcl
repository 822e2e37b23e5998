# SPARE CELLS
# The spare groups go to a list of their own beside the netlist, with each cell's master, place
# and state, and a count by master. A level without spares fails the views.
proc write_spare_list {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  set lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_} $name]} continue
    set master [[$inst getMaster] getName]
    dict incr counts $master
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %.3f %.3f %s" $name $master [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]]
  }
  if {[llength $lines] == 0} {
    error "views: no spare cells in the database"
  }
  set handle [open $file w]
  puts $handle "# instance master x_um y_um state"
  foreach line [lsort $lines] {
    puts $handle $line
  }
  foreach master [lsort [dict keys $counts]] {
    puts $handle "# count $master [dict get $counts $master]"
  }
  puts $handle "# count total [llength $lines]"
  close $handle
}
