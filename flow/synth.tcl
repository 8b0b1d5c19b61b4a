yosys -import

set top $::env(DESIGN)
set out $::env(BUILD_DIR)
source $::env(FLOW_DIR)/synth_mapping.tcl

# READ
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# MAPPING
# Macros and the ICG cells are Liberty black boxes, so they stay as instances.
map_cells $top

# OUTPUT
finish_netlist {}
