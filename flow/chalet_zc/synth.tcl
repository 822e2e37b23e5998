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

source flow/common/synth_map.tcl
