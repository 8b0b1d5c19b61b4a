set lib_dir $::env(LIB_DIR)

# LIBRARIES
# LVT is read first, so flops and ties come from LVT. SLVT is left to timing repair.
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

# CELL CHOICE
# Tiny cells congest the pins, and a flop without a scan twin would block the
# scan swap. Scan flops and clock gates come only from the swap and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty {
    lappend liberty_args -liberty $lib
}

# MAPPING
proc map_cells {top} {
    global out liberty_args dont_use_args
    synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
    opt -purge
    yosys rename -wire {t:$_*DFF*}
    chformal -remove

    # Flops
    dfflibmap {*}$liberty_args {*}$dont_use_args
    opt

    # Gates
    setundef -zero
    set constr [open $out/abc.constr w]
    puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
    puts $constr "set_load 3.898"
    close $constr
    abc -script $::env(FLOW_DIR)/abc_delay.script -D $::env(CLOCK_PERIOD_PS) -constr $out/abc.constr \
        {*}$liberty_args {*}$dont_use_args
    splitnets
    opt_clean -purge
}

# OUTPUT
proc finish_netlist {stat_options} {
    global out liberty_args
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
    insbuf -buf BUFx2_ASAP7_75t_L A Y
    check -assert -mapped
    tee -o $out/synth_stat.txt stat {*}$stat_options {*}$liberty_args
    tee -q -o $out/synth_stat.json stat -json {*}$stat_options {*}$liberty_args
    write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
}
