# GENERIC SYNTHESIS
# Carry chains go to Kogge-Stone prefix trees. No flop is merged into a memory read port
# (-nordff), because that moves RTL registers and the layout is compared with the RTL.
synth -top $top -flatten -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# FLOP NAMES
# Under yosys -import the rename pass is called renames, since Tcl has its own rename.
# Flops take the names of the registers they drive before opt -purge drops those wires.
renames -wire
opt -purge

# SYNCHRONOUS RESETS
# The reset term of every flop goes to a kit gate at its D pin, which ABC does not restructure.
# Folded into the next-state logic, a counter's low bit maps to Q & ~Q in reset, which stays
# unknown in the four-state reset simulation although the RTL resets it.
techmap -D RESET_AND=$::env(RESET_AND_CELL) -D RESET_OR=$::env(RESET_OR_CELL) -map flow/common/sync_reset_map.v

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
