# Clock tree helpers shared by the tree, routing and finishing stages.
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top/stage_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOORPLAN GEOMETRY
# Slice edges and the channel centre are read from the placed slices, since
# fixed numbers go stale whenever the outline changes.
set slice_edges {}
foreach column {0 1 2 3} {
    set box [[$block findInst u_slice$column] getBBox]
    lappend slice_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set channel_south [expr {[[[$block findInst u_slice4] getBBox] yMax] / double($dbu)}]
set channel_north [expr {[[[$block findInst u_slice0] getBBox] yMin] / double($dbu)}]
set centre_x [expr {([lindex $slice_edges 3] + [lindex $slice_edges 4]) / 2.0}]
set centre_y [expr {($channel_south + $channel_north) / 2.0}]

proc add_buffer {master name x y input} {
    global block dbu
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# The horizontal channel is split at the centre, since the east logic reaches
# into its east half and one tree along the whole channel spread by over
# 100 ps.
proc region_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    if {[[$inst getMaster] isBlock]} {
        return [expr {$x < $::centre_x ? "slices_west" : "slices_east"}]
    }
    lassign $::slice_edges west0 east0 west1 east1 west2 east2 west3 east3
    if {$x < $west0} {
        return west
    }
    if {$x > $east3} {
        return east
    }
    foreach {region low high} [list ch0 $east0 $west1 ch1 $east1 $west2 ch2 $east2 $west3] {
        if {$x > $low && $x < $high} {
            return $region
        }
    }
    return [expr {$x < $::centre_x ? "channel_west" : "channel_east"}]
}

# Earliest and latest clock arrival at SS without derate, as the budget
# counts them. The SDC's derates are put back afterwards.
proc arrival_range {pins} {
    unset_timing_derate
    set arrivals [clock_arrivals $pins]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    return [spread $arrivals ss]
}

# Delay buffers go in front of the named cell and take over its input net's
# rule and dont_touch.
proc pad {first count {master BUFx2_ASAP7_75t_R}} {
    global block
    set pad_master [[ord::get_db] findMaster $master]
    set inst [$block findInst $first]
    lassign [$inst getLocation] x y
    set input_pin [$inst findITerm A]
    for {set index 0} {$index < $count} {incr index} {
        set input [$input_pin getNet]
        $input_pin disconnect
        set name clkbuf_pad_[incr ::pad_count]
        while {[$block findInst $name] ne "NULL"} {
            set name clkbuf_pad_[incr ::pad_count]
        }
        set output [add_buffer $pad_master $name [expr {$x / $::dbu}] [expr {$y / $::dbu}] $input]
        $output setDoNotTouch [$input isDoNotTouch]
        set rule [$input getNonDefaultRule]
        if {$rule ne "NULL"} {
            $output setNonDefaultRule $rule
        }
        $input_pin connect $output
    }
}

# SLICE COLUMNS
# The two halves of the slice branch take different layers along the
# channel, which left the west columns 30 to 40 ps earlier than the east in
# top-21 (runs/top-22.rst). Each column buffer therefore drives one delay
# buffer next to it, and that buffer drives the column's two slice pins. The
# pair of sizes is chosen per column so that every column lands nearest the
# latest of the columns' fastest arrivals. Only sizes that fit in the free
# space at the cell's place are tried, since the routing stage holds the
# clock cells in place.
proc column_arrival {column} {
    set pins [get_pins [list u_slice$column/isp_clk u_slice[expr {$column + 4}]/isp_clk]]
    lassign [arrival_range $pins] early late
    return [expr {($early + $late) / 2.0}]
}

proc fits {inst master neighbours} {
    lassign [$inst getLocation] x y
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    foreach box $neighbours {
        lassign $box x_min y_min other_x_max other_y_max
        if {$x_min < $x_max && $other_x_max > $x && $y_min < $y_max && $other_y_max > $y} {
            return 0
        }
    }
    return 1
}

# Boxes of the cells within 3 um of the named cells, by name.
proc neighbour_boxes {names} {
    global block dbu
    set boxes {}
    set reach [expr {3 * $dbu}]
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend areas $name [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        dict set boxes $name {}
    }
    foreach other [$block getInsts] {
        set box [$other getBBox]
        foreach {name area} $areas {
            lassign $area x_min y_min x_max y_max
            if {[$other getName] ne $name && [$box xMin] < $x_max && [$box xMax] > $x_min \
                    && [$box yMin] < $y_max && [$box yMax] > $y_min} {
                dict lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc level_slice_columns {} {
    global block
    set new {}
    foreach column {0 1 2 3} {
        if {[$block findInst clkbuf_column_$column] eq "NULL"} {
            lappend new $column
        }
    }
    if {[llength $new]} {
        global_route -start_incremental
        foreach column $new {
            set driver [$block findInst clkbuf_slice_$column]
            set output [$driver findITerm Y]
            set net [$output getNet]
            lassign [$driver getLocation] x y
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] \
                clkbuf_column_$column]
            $pad setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
            $pad setPlacementStatus PLACED
            set inner [odb::dbNet_create $block clkbuf_column_${column}_in]
            $inner setSigType CLOCK
            $inner setDoNotTouch [$net isDoNotTouch]
            if {[$net getNonDefaultRule] ne "NULL"} {
                $inner setNonDefaultRule [$net getNonDefaultRule]
            }
            $output disconnect
            $output connect $inner
            [$pad findITerm A] connect $inner
            [$pad findITerm Y] connect $net
        }
        detailed_placement -max_displacement {5 5}
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
    }

    set drivers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
    set pads {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
    set choices {}
    set fastest {}
    set names {}
    foreach column {0 1 2 3} {
        lappend names clkbuf_slice_$column clkbuf_column_$column
    }
    set neighbours [neighbour_boxes $names]
    foreach column {0 1 2 3} {
        set driver [$block findInst clkbuf_slice_$column]
        set pad [$block findInst clkbuf_column_$column]
        set kept [list [[$driver getMaster] getName] [[$pad getMaster] getName]]
        set arrivals {}
        foreach driver_name $drivers {
            set driver_master [[ord::get_db] findMaster $driver_name]
            if {$driver_name ne [lindex $kept 0] && ![fits $driver $driver_master \
                    [dict get $neighbours clkbuf_slice_$column]]} continue
            $driver swapMaster $driver_master
            foreach pad_name $pads {
                set pad_master [[ord::get_db] findMaster $pad_name]
                if {$pad_name ne [lindex $kept 1] && ![fits $pad $pad_master \
                    [dict get $neighbours clkbuf_column_$column]]} continue
                $pad swapMaster $pad_master
                lappend arrivals [list $driver_name $pad_name [column_arrival $column]]
            }
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $kept 0]]
        $pad swapMaster [[ord::get_db] findMaster [lindex $kept 1]]
        dict set choices $column $arrivals
        lappend fastest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 2}]]
    }
    set target [tcl::mathfunc::max {*}$fastest]
    foreach column {0 1 2 3} {
        set best ""
        foreach entry [dict get $choices $column] {
            if {$best eq "" || abs([lindex $entry 2] - $target) < abs([lindex $best 2] - $target)} {
                set best $entry
            }
        }
        lassign $best driver_name pad_name
        [$block findInst clkbuf_slice_$column] swapMaster [[ord::get_db] findMaster $driver_name]
        [$block findInst clkbuf_column_$column] swapMaster [[ord::get_db] findMaster $pad_name]
        puts [format "slice column %d: %s and %s, pins at %.1f ps for a target of %.1f ps" \
            $column $driver_name $pad_name [column_arrival $column] $target]
    }

    # The routed estimate brings the arrivals up to date. A swap also marks
    # its nets' parasitics invalid, which only a placement estimate clears, so
    # the caller does that before any repair (EST-0104).
    estimate_parasitics -global_routing
}

# Clock pins of isp_clk by region, the slices' own pins included. Registers
# count by where they stand, so that those behind a clock gate count too.
proc clock_regions {} {
    set pins {}
    foreach pin [concat [all_registers -clock_pins] [get_pins u_slice*/isp_clk]] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne "isp_clk"} continue
        set region [region_of [sta::sta_to_db_inst [$pin instance]]]
        if {![dict exists $pins $region] || [lsearch -exact [dict get $pins $region] $pin] < 0} {
            dict lappend pins $region $pin
        }
    }
    return $pins
}

# Earliest and latest register of each region. A slice's registers come
# between its view's min and max clock tree arcs after its pin.
proc region_ranges {pins} {
    set ranges {}
    dict for {region region_pins} $pins {
        lassign [arrival_range $region_pins] early late
        if {[string match slices* $region]} {
            set early [expr {$early + [slice_tree_delay min]}]
            set late [expr {$late + [slice_tree_delay max]}]
        }
        dict set ranges $region [list $early $late]
    }
    return $ranges
}

# Global route of the whole top with the routing stage's layers and
# adjustments, so that the clock nets take the layers and detours that they
# will take there.
proc route_top {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.6
    set_global_routing_layer_adjustment M3 0.45
    set_global_routing_layer_adjustment M4 0.3
    set_global_routing_layer_adjustment M5 0.25
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
}

# BALANCE
# The arrivals come from the global route of the current stage, with each
# delay buffer routed again incrementally before the next is judged. The
# target is the middle between the earliest slice register and the latest
# register of any region, and every other region is delayed until the middle
# of its own range meets it, which leaves the most room on both sides within
# the flat skew cap. Delay buffers go in front of a region's tap. The first
# costs about 40 ps and each further one about 23 ps, so a region stops
# within half a step of the target. The slices get one BUFx12f in front of
# both side buffers or none, only while their pins stay 5 ps inside the
# 280 ps budget with 20 ps to spare. On routed wires their pins arrive near
# 240 ps, which leaves no room for a 40 ps step, and the BUFx12f moves them
# by 10 to 12 ps (runs/bal-3.rst).
proc balance_clock {} {
    level_slice_columns
    set pins [clock_regions]
    set ::pad_count 0
    set ranges [region_ranges $pins]
    set slice_early {}
    set slice_pins {}
    set lates {}
    dict for {region range} $ranges {
        puts [format "clock balance: %s, %d pins, %.1f to %.1f ps" $region \
            [llength [dict get $pins $region]] {*}$range]
        lappend lates [lindex $range 1]
        if {[string match slices* $region]} {
            lappend slice_early [lindex $range 0]
            lappend slice_pins {*}[dict get $pins $region]
        }
    }
    set target [expr {([tcl::mathfunc::min {*}$slice_early] + [tcl::mathfunc::max {*}$lates]) / 2.0}]
    puts [format "clock balance: target middle %.1f ps" $target]

    # SLICES
    lassign [arrival_range $slice_pins] pin_early pin_late
    set tree_middle [expr {([slice_tree_delay min] + [slice_tree_delay max]) / 2.0}]
    set middle [expr {($pin_early + $pin_late) / 2.0 + $tree_middle}]
    if {$target - $middle > 10.0 && $pin_late + 20.0 < 275.0} {
        global_route -start_incremental
        pad clkbuf_slice_west 1 BUFx12f_ASAP7_75t_SL
        pad clkbuf_slice_east 1 BUFx12f_ASAP7_75t_SL
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        lassign [arrival_range $slice_pins] pin_early pin_late
        puts [format "clock balance: slices, 1 buffer a side, pins %.1f to %.1f ps" $pin_early $pin_late]
    }

    # REGISTER REGIONS
    dict for {region region_pins} $pins {
        if {[string match slices* $region]} continue
        lassign [dict get $ranges $region] early late
        set middle [expr {($early + $late) / 2.0}]
        set count 0
        set step 40.0
        while {$target - $middle > $step / 2.0} {
            set more [expr {max(1, round(($target - $middle) / $step))}]
            global_route -start_incremental
            pad clkbuf_tap_$region $more
            global_route -end_incremental -allow_congestion
            estimate_parasitics -global_routing
            set before $middle
            lassign [arrival_range $region_pins] early late
            set middle [expr {($early + $late) / 2.0}]
            if {$count == 0 && $more == 1} {
                set step 23.0
            } else {
                set step [expr {max(5.0, ($middle - $before) / $more)}]
            }
            incr count $more
            puts [format "clock balance: %s, %d buffers, middle from %.1f to %.1f ps" \
                $region $more $before $middle]
        }
    }
    return $target
}

# TRUNK ROWS
# Every M8 strap carries a via stack at each M5 strap that it crosses, and
# the stack's M6 pad fills the strap's height, so an M6 track under a strap
# is cut every 2.7 um. Every cell on a trunk net moves to the nearest row
# clear of the straps, so that its nets start and end between them. A tap
# net along a strap took M7 detours and came out 300 ps late (runs/top-8.rst).
proc clear_of_straps {low high} {
    foreach band $::strap_bands {
        if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
            return 0
        }
    }
    return 1
}

proc move_trunk_cells {} {
    global block dbu
    set ::strap_bands {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                    lappend ::strap_bands [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set row_ys {}
    foreach row [$block getRows] {
        lappend row_ys [lindex [$row getOrigin] 1]
    }
    set row_ys [lsort -integer -unique $row_ys]
    set trunk_cells {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                dict set trunk_cells [$inst getName] $inst
            }
        }
    }
    set moved 0
    dict for {name inst} $trunk_cells {
        set box [$inst getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {[clear_of_straps [$box yMin] [$box yMax]]} continue
        set best ""
        foreach y $row_ys {
            if {abs($y - [$box yMin]) > 3 * $dbu} continue
            if {![clear_of_straps $y [expr {$y + $height}]]} continue
            if {$best eq "" || abs($y - [$box yMin]) < abs($best - [$box yMin])} {
                set best $y
            }
        }
        if {$best eq ""} continue
        $inst setLocation [$box xMin] $best
        incr moved
    }
    detailed_placement -max_displacement {5 5}
    set left 0
    dict for {name inst} $trunk_cells {
        set box [$inst getBBox]
        if {![clear_of_straps [$box yMin] [$box yMax]]} {
            incr left
        }
    }
    puts "trunk rows: [dict size $trunk_cells] cells, $moved moved off the M8 straps, $left still under one"
}

# Earliest and latest arrival by region into BUILD_DIR/STAGE_regions.txt. The
# parasitics must be estimated first.
proc write_regions {stage} {
    global build
    set handle [open $build/${stage}_regions.txt w]
    dict for {region range} [region_ranges [clock_regions]] {
        lassign $range early late
        puts $handle [format "%-14s %8.1f %8.1f %8.1f" $region $early $late [expr {($early + $late) / 2.0}]]
    }
    close $handle
    puts [exec cat $build/${stage}_regions.txt]
}
