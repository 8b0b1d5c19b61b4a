yosys -import

set out $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set period $::env(CLOCK_PERIOD_PS)

# LIBRARIES
# LVT first, so flops and ties come from LVT. SLVT is left to timing repair.
set liberty {}
foreach vt {L R} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib]
    }
    lappend liberty $::env(PLATFORM_LIB)/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macros {}
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    lappend macros $::env(PLATFORM_LIB)/$name.lib
}
foreach lib [concat $liberty $macros] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Same exclusions as the slice, so every flop has a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty {
    lappend liberty_args -liberty $lib
}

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
