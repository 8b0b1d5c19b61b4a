set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)

set_thread_count $::env(THREADS)
suppress_message STA 1212

# CORNERS
# Sign-off times setup at SS and hold at both corners, so repair sees both.
# The macros have a typical view only, read into each corner and derated in the SDC.
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib]
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# PHYSICAL VIEWS
proc read_physical_views {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_lef $platform/lef/$macro.lef
    }
}

# FILL
# Each Vt has its own filler, since a gap next to an LVT or SLVT cell takes
# that cell's implant.
proc place_fillers {} {
    set cells {}
    foreach vt {R L SL} {
        foreach cell {FILLER FILLERxp5} {
            lappend cells ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $cells
}
