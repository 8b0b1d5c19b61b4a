yosys -import

set out $::env(BUILD_DIR)
set period $::env(CLOCK_PERIOD_PS)
source $::env(FLOW_DIR)/synth_libraries.tcl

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

# GENERIC SYNTHESIS
synth -top awb_top -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
opt -purge
yosys rename -wire {t:$_*DFF*}
chformal -remove

# FLOPS
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# GATES
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_DIR)/abc_delay.script -D $period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
setattr -mod -unset keep_hierarchy awb_station*
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# OUTPUT
check -assert -mapped
tee -o $out/synth_stat.txt stat -top awb_top {*}$liberty_args
tee -q -o $out/synth_stat.json stat -json -top awb_top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
