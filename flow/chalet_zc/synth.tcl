yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)

source flow/common/synth_libraries.tcl

# ELABORATION
# The engines are hardened, so their RTL is parsed for the ports only.
read_slang --top $top --ignore-assertions --blackboxed-module czc_engine {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top $top

# REPLICAS
# Register copies are marked keep in the RTL, but Yosys only honours keep on the flop itself.
# The mark is moved to the flops that drive those wires, so that the copies are not merged.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff %i

source flow/common/synth_map.tcl
