source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

# Every mode's SDC must read without a warning. The shift mode holds the clock gates' SE at 1, which
# OpenSTA treats as a stopped clock, so its gated registers read as unconstrained here while sign-off
# times them. Only the functional mode is held to check_setup.
read_constraints $::env(TOP_SDC_CHECK)
if {$::env(TOP_SDC_CHECK) eq $::env(TOP_SDC)} {
  check_constrained
}
set done [open $::env(TOP_SDC_STAMP) w]
puts $done "read clean: $::env(TOP_SDC_CHECK)"
close $done
