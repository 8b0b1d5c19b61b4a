source $::env(FLOW_DIR)/setup.tcl
set build $::env(BUILD_DIR)

# ROUTE STEP
# The router runs in a session of its own on the edited database, without the
# timer and the SPEF. Nets that kept their wires lose their guides, since the
# router otherwise takes up all 388,311 guides of the first route again.
if {$::env(ECO_STEP) eq "route"} {
    read_db $build/eco_grt.odb
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        }
    }
    detailed_route -output_drc $build/eco_route_drc.rpt -output_maze $build/eco_route_maze.log \
        -verbose 1
    check_antennas -report_file $build/eco_antennas.rpt

    # The same fillers as after the first route.
    set fill_cells {}
    foreach vt {R L SL} {
        foreach cell {FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    # As in the routing stage, the database and the DEF are written before
    # any extraction.
    write_db $build/final.odb
    write_def $build/final.def
    return
}

# SLICE VIEWS
foreach corner {ss ff} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/awb_slice_$corner.lib
}

read_db $build/routed.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# EXTRACTION
# Via resistances as in the finish stage.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
read_spef $build/eco_input.spef

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}

# Fill goes back in after routing.
remove_fillers

# The global router finds the clock nets through the timer's clocks, so the
# SDC is read before it starts; it is read again after the edits, below.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.25
global_route -start_incremental

# Placement of every cell before the edits, to find what moved or changed.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# Register clock pins over a slew limit in ps, at any corner loaded.
proc clock_pins_over {limit} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit} {
            lappend found $pin
        }
    }
    return $found
}

# Clock pin slew is judged at TT, which this session does not load. SS reads
# about 9% above TT on these leaves, so 55 ps at SS keeps TT under its 60.
set clock_slew_limit 55

# CLOCK LEAVES
# A leaf that reaches registers far from its buffer gives them a slow edge
# (116.6 ps at TT on the u_cfg_st1 registers, 100 um west of their buffer).
# The sinks on each side of the buffer, along the leaf's longer axis, get a
# buffer of their own at their centre when that side is over the limit.
set leaf_buffer BUFx4_ASAP7_75t_SL
set leaf_buffers 0
set leaves {}
foreach pin [clock_pins_over $clock_slew_limit] {
    dict lappend leaves [get_nets -of_objects $pin] $pin
}
dict for {sta_net slow_pins} $leaves {
    set net [sta::sta_to_db_net $sta_net]
    set name [$net getName]
    set driver [[[$net getFirstOutput] getInst] getBBox]
    set driver_x [expr {([$driver xMin] + [$driver xMax]) / 2}]
    set driver_y [expr {([$driver yMin] + [$driver yMax]) / 2}]
    set sinks {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach side {low high} {
        set group {}
        set slow 0
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            lassign $sink pin x y
            set offset [expr {$wide ? $x - $driver_x : $y - $driver_y}]
            if {($side eq "low") != ($offset < 0)} continue
            if {$pin in $slow_pins} {
                set slow 1
            }
            lappend group $pin
            incr sum_x $x
            incr sum_y $y
        }
        if {!$slow} continue
        set count [llength $group]
        set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] \
            [ord::dbu_to_microns [expr {$sum_y / $count}]]]
        insert_buffer -buffer_cell $leaf_buffer -load_pins $group -location $location \
            -buffer_name eco_clock_$leaf_buffers -net_name ${name}_eco
        set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $group 0]]]
        $new_net setSigType CLOCK
        set buffer [[$new_net getFirstOutput] getInst]
        puts "clock leaf $name: $count sinks on the $side side to [$buffer getName] at $location"
        incr leaf_buffers
    }
}

# CONSTRAINTS
# The SDC is read again after the SPEF and the new clock buffers. at_mean_arrival
# fixes each port's reference register when the SDC is read, and the routing
# and finish stages read it before any wire was annotated. Their reference for
# isp_clk came out 22 ps later at FF than the extracted mean, which hid the
# hold miss on scan_in[32]. The register picked here on the old tree
# (est_rb_req[0]) is one that the leaf edits above delay.
read_sdc $::env(SDC_FILE)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PORT BUFFERS
# Every port that switches needs a buffer of its own. The scan stitch joins
# the chain outputs straight to the last flop, which also feeds logic, so the
# buffer goes between that net and the port.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set logic 0
    foreach iterm $iterms {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match TIE* $master]} {
            set logic 0
            break
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            set facing [$iterm isOutputSignal]
        } else {
            set facing [$iterm isInputSignal]
        }
        if {$facing && ![string match BUF* $master]} {
            set logic 1
        }
    }
    if {!$logic} continue

    set port [$bterm getName]
    set suffix [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$suffix]
    $bterm disconnect
    set port_net [odb::dbNet_create $block port_net_$suffix]
    $bterm connect $port_net
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    } else {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer on $port ([$bterm getIoType])"
    incr port_buffers
}

# DATA SLEW
# Routed station nets reach 477 ps at SS against the library's 320. The margin
# is for the new nets, which are timed without wire until the next extraction.
repair_design -slew_margin 10

# HOLD
# The margin covers the difference between this extraction and sign-off's.
repair_timing -hold -hold_margin 10

# Whatever repair leaves gets delay cells in front of the endpoint.
set delay_cell HB4xp67_ASAP7_75t_R
set delay_cells 0
for {set round 0} {$round < 3} {incr round} {
    set missed {}
    foreach scene {ff ss} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
            -group_path_count 100 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {![$pin is_top_level_port] && $pin ni $missed} {
                lappend missed $pin
            }
        }
    }
    if {![llength $missed]} break
    foreach pin $missed {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
        incr delay_cells
    }
}

# Figures on the old wires, with the new nets timed without wire.
set handle [open $build/eco_summary.txt w]
puts $handle [format "%-36s %9.1f" "setup WNS ss (ps)" [sta::time_sta_ui [sta::worst_slack_scene ss max]]]
puts $handle [format "%-36s %9.1f" "hold WNS ff (ps)" [sta::time_sta_ui [sta::worst_slack_scene ff min]]]
puts $handle [format "%-36s %9.1f" "hold WNS ss (ps)" [sta::time_sta_ui [sta::worst_slack_scene ss min]]]
puts $handle [format "%-36s %9d" "max slew violations" [sta::max_slew_violation_count]]
puts $handle [format "%-36s %9d" "clock pins over $clock_slew_limit ps at ss" \
    [llength [clock_pins_over $clock_slew_limit]]]
puts $handle [format "%-36s %9d" "port buffers" $port_buffers]
puts $handle [format "%-36s %9d" "clock leaf buffers" $leaf_buffers]
puts $handle [format "%-36s %9d" "delay cells after repair" $delay_cells]
close $handle

# PLACEMENT
# Only new and resized cells may move. The rest are locked and get their own
# status back afterwards.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 3]
    }
}
check_placement -verbose

# REROUTE
# Every net on a new, moved or resized cell loses its wires and is routed
# again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] \
            && $orient eq [$inst getOrient]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

set handle [open $build/eco_summary.txt a]
puts $handle [format "%-36s %9d" "nets rerouted" [dict size $touched]]
close $handle
puts [exec cat $build/eco_summary.txt]
write_db $build/eco_grt.odb
