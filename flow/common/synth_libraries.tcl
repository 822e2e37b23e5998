# LIBRARIES
# Macros and the kit cells that the RTL instantiates come in as black boxes from Liberty.
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}
set liberty_args {}
foreach lib $::env(SS_LIBS) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_SYNTH) {
  lappend dont_use_args -dont_use $cell
}
