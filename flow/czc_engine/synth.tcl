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

# REPLICAS
# Select copies are marked keep in the RTL, but Yosys only honours keep on the flop itself.
# The mark is moved to the flops that drive those wires, so that the copies are not merged.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff %i

source flow/common/synth_map.tcl
