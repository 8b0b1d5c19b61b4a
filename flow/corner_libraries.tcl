# The cell and macro libraries of one corner, for sessions that load one
# corner only.
proc read_corner_libraries {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set suffix [dict get {ss SS tt TT ff FF} $corner]
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
