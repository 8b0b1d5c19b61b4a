source $::env(FLOW_DIR)/setup.tcl
set build $::env(BUILD_DIR)

# The slice's last setup repair, on the routed database, by threshold swaps
# only. A cell and its SLVT twin have the same outline and pins, so a swap
# needs no placement or routing, and the routed wires stay as the router left
# them. ECO_STEP=edit times the extracted layout and picks the swaps;
# ECO_STEP=apply makes them on a fresh copy of the routed database, since
# extraction drops the router's patches from the database it runs on.

# APPLY STEP
if {$::env(ECO_STEP) eq "apply"} {
    read_db $build/routed.odb
    set block [ord::get_db_block]
    set swaps 0
    set handle [open $build/eco_swaps.txt]
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} continue
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "eco: cannot swap $name to $master_name"
        }
        $inst swapMaster $master
        incr swaps
    }
    close $handle
    puts "eco: $swaps cells swapped"
    write_db $build/final.odb
    write_def $build/final.def
    # A script may not return at its top level, so the step ends the session.
    exit
}

# EDIT STEP
read_db $build/routed.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# EXTRACTION
# Via resistances as in the finish stage, which extracts the same way.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
read_spef $build/eco_input.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SLVT twin of an RVT or LVT cell, or nothing.
proc slvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# SWAPS
# Every cell on a path under the margin takes its SLVT twin, worst paths
# first, until no path is under it. The margin covers the difference between
# this extraction and sign-off's.
set setup_margin 5
set swaps {}
for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes ss -slack_max $setup_margin \
        -group_path_count 100 -endpoint_path_count 1]
    if {![llength $ends]} break
    set swapped 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set twin [slvt_twin [$inst getMaster]]
            if {$twin eq ""} continue
            $inst swapMaster $twin
            dict set swaps [$inst getName] [$twin getName]
            incr swapped
        }
    }
    puts "eco round $round: [llength $ends] paths under $setup_margin ps, $swapped cells swapped"
    if {!$swapped} break
}

set handle [open $build/eco_swaps.txt w]
dict for {name master} $swaps {
    puts $handle [list $name $master]
}
close $handle

set handle [open $build/eco_summary.txt w]
puts $handle [format "%-36s %9.1f" "setup WNS ss (ps)" [sta::time_sta_ui [sta::worst_slack_scene ss max]]]
puts $handle [format "%-36s %9.1f" "hold WNS ff (ps)" [sta::time_sta_ui [sta::worst_slack_scene ff min]]]
puts $handle [format "%-36s %9.1f" "hold WNS ss (ps)" [sta::time_sta_ui [sta::worst_slack_scene ss min]]]
puts $handle [format "%-36s %9d" "cells swapped to SLVT" [dict size $swaps]]
close $handle
puts [exec cat $build/eco_summary.txt]
