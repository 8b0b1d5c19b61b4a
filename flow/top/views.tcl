source $::env(FLOW_DIR)/corner_libraries.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBRARIES
# One corner a session. With several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses outside the block.
read_corner_libraries $corner
read_liberty $::env(SLICE_VIEWS)/awb_slice_$corner.lib

read_db $build/final.odb

# CONSTRAINTS
# The top's SDC on the built tree. write_timing_model would count a driving
# cell on a clock pin into every arc, so the SDC's driving cell is kept off
# the clock sources while it is read.
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $sources} {
            lappend ports $port
        }
    }
    set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_on_all set_driving_cell

# PARASITICS
read_spef $build/final.spef

# VIEWS
set views $build/views
file mkdir $views
write_timing_model -library_name awb_top_$corner -cell_name awb_top $views/awb_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/awb_top.lef
}
