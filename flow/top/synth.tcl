yosys -import

set out $::env(BUILD_DIR)
source $::env(FLOW_DIR)/synth_mapping.tcl

# READ
# The slice source gives the black box its parameter and the slice's own
# Liberty view gives its port directions. The slice's memories are read only
# because its source names them.
read_slang --top awb_top -D SYNTHESIS --ignore-assertions --best-effort-hierarchy \
    --blackboxed-module awb_slice {*}$::env(RTL_FILES)
setparam -unset LOCUS_EDGES t:awb_slice
read_liberty -lib -overwrite $::env(SLICE_LIB)
hierarchy -check -top awb_top

# Stations stay modules until their flops are mapped, so that the equal
# gain stations of different cameras are not merged into one flop.
setattr -mod -set keep_hierarchy 1 awb_station*

# ARRAYS
# Unpacked arrays become one flop per word, and the gain table (a ROM from the
# reader) becomes logic, before the memory passes of synth run. Those passes
# widen the arrays and move the table's input register to its output, and the
# rtl check then finds no partner for the renamed flops.
memory_collect
memory_map

# MAPPING
map_cells awb_top
setattr -mod -unset keep_hierarchy awb_station*
flatten
opt_clean -purge

# OUTPUT
finish_netlist {-top awb_top}
