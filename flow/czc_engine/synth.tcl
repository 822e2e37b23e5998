yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)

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

# ELABORATION
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# HIERARCHY
# The engine's units keep their boundaries, so that instance names carry the unit for
# reports and for the floorplan's search. Everything below them is flattened into them.
foreach name $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $name $name\$*
}
tee -o $reports/synth_hierarchy.txt hierarchy -top $top

# GENERIC SYNTHESIS
# Carry chains go to Kogge-Stone prefix trees.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLOPS
dfflibmap -liberty $::env(DFF_LIB_SS) {*}$dont_use_args
opt
setundef -zero

# LOGIC
# The kit's full and half adders are not mapped, and ABC maps every adder for delay against the clock.
set abc_script $out/abc.script
set script [open $abc_script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $script
set constraints $out/abc.constr
set constr [open $constraints w]
puts $constr "set_driving_cell [lindex $::env(BUF_CELL) 0]\nset_load 3.898" ;# four BUFx2 inputs, fF
close $constr
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUF_CELL)

# REPORTS
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -top $top
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
