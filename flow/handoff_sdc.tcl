source $::env(FLOW_DIR)/corner_libraries.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# One corner and one mode a session, so that the port budgets, which count
# from the registers' mean clock arrival, are written as numbers for that
# corner.
read_corner_libraries $corner
if {[info exists ::env(SLICE_VIEWS)]} {
    read_liberty $::env(SLICE_VIEWS)/awb_slice_$corner.lib
}
read_db $build/final.odb
read_spef $build/final.spef

set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)
