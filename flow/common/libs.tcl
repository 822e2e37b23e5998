# TECHNOLOGY AND CELLS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# CORNERS
suppress_message STA 1212
# A standard-cell library goes first, so that the session's units are ps and fF.
# A session given TT_CORNER_LIBS also times at TT, where clock slew is limited.
set corners {ss ff}
if {[info exists ::env(TT_CORNER_LIBS)]} {
  lappend corners tt
}
define_corners {*}$corners
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}
if {"tt" in $corners} {
  foreach lib [concat $::env(TT_CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner tt $lib
  }
}
