yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)

source flow/common/synth_libraries.tcl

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

# REGISTERS
# Every RTL register keeps a flop of its own. The select copies carry keep on their wires, which
# Yosys does not honour, and an unmarked register with the same inputs would be merged into a copy.
# The layout is compared with the RTL register by register, and a copy whose original is gone
# finds no partner. Enables and resets go into the flops first, since opt_dff skips kept flops.
yosys proc
opt_expr
opt_clean
opt_dff
opt_clean
setattr -set keep 1 t:*dff*

source flow/common/synth_map.tcl
