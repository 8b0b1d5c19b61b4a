# Netlist edits of the top's routing stage, made on global-route parasitics
# before its repairs: clock leaves split where their far sinks see a slow
# edge, and a buffer on every port that drives or is driven by logic.

# Register clock pins over a slew limit in ps, at any corner loaded. The
# slices' clock pins are left out: their branch is built and held by hand.
proc clock_pins_over {limit} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        if {[get_property $pin slew_max] > $limit} {
            lappend found $pin
        }
    }
    return $found
}

# CLOCK LEAVES
# A leaf that reaches registers far from its buffer gives them a slow edge.
# Its sinks are cut into groups no wider than the tree builder's cluster
# diameter, each time at the widest gap along the longer axis, so that a new
# buffer never sits far from one of its own sinks. The groups near the buffer
# stay on it, and every other group with a slow pin gets a buffer at its
# centre. Returns the number of buffers added.
proc sink_groups {sinks diameter} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $diameter || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [sink_groups [lrange $sorted 0 $cut-1] $diameter] \
        [sink_groups [lrange $sorted $cut end] $diameter]]
}

# LEAF COPIES
# The tree builder can leave a leaf buffer driving sinks up to 120 um away
# along a channel, and a split buffer behind it would make those sinks one
# level later than the rest of the region. Such a leaf is cut into groups no
# wider than the cluster diameter instead. The group nearest the buffer keeps
# it, and every other group gets a copy of the buffer at its centre, fed from
# the buffer's own input net. The global router takes a leaf for a signal
# net, on any signal layer, so a long leaf also changes its delay from one
# route to the next. Returns the number of copies.
proc copy_far_leaves {diameter} {
    set block [ord::get_db_block]
    set diameter_dbu [ord::microns_to_dbu $diameter]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match clkbuf_* [$inst getName]]} {
                set sinks {}
                break
            }
            set box [$inst getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $sinks] > 1} {
            lappend leaves $net $driver $sinks
        }
    }

    set added 0
    foreach {net driver sinks} $leaves {
        set groups [sink_groups $sinks $diameter_dbu]
        if {[llength $groups] < 2} continue
        set buffer [$driver getInst]
        set box [$buffer getBBox]
        set buffer_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set buffer_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set placed {}
        foreach group $groups {
            set count [llength $group]
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]
            set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            lappend placed [list $group $x $y $distance]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set input [[$buffer findITerm A] getNet]
        foreach entry $placed {
            lassign $entry group x y distance
            if {$distance == $nearest} continue

            # A group of the tree builder's dummy loads alone loses them.
            set loads [lmap sink $group {lindex $sink 0}]
            if {![llength [lsearch -all -inline -not -glob [lmap iterm $loads {[$iterm getInst] getName}] clkload*]]} {
                foreach iterm $loads {
                    odb::dbInst_destroy [$iterm getInst]
                }
                continue
            }
            set name clkbuf_copy_$added
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            $copy setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
            $copy setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $output
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $output
            }
            puts [format "clock leaf %s: %d sinks %.1f um from the buffer to %s" [$net getName] \
                [llength $group] [ord::dbu_to_microns $distance] $name]
            incr added
        }
    }
    return $added
}

proc split_clock_leaves {limit {diameter 30}} {
    set leaf_buffer BUFx4_ASAP7_75t_SL
    set added 0
    set leaves {}
    foreach pin [clock_pins_over $limit] {
        dict lappend leaves [get_nets -of_objects $pin] $pin
    }
    dict for {sta_net slow_pins} $leaves {
        set net [sta::sta_to_db_net $sta_net]
        if {[$net isDoNotTouch]} continue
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
        set groups {}
        set nearest ""
        set diameter_dbu [ord::microns_to_dbu $diameter]
        foreach group [sink_groups $sinks $diameter_dbu] {
            set count [llength $group]
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            lappend groups [list [lmap sink $group {lindex $sink 0}] $x $y $distance]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        foreach group $groups {
            lassign $group pins x y distance
            if {$distance == $nearest || $distance <= $diameter_dbu / 2} continue
            set slow 0
            foreach pin $pins {
                if {$pin in $slow_pins} {
                    set slow 1
                }
            }
            if {!$slow} continue
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location $location \
                -buffer_name leaf_split_$added -net_name ${name}_split
            set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
            $new_net setSigType CLOCK
            puts [format "clock leaf %s: %d sinks %.1f um from the buffer to leaf_split_%d at %s" \
                $name [llength $pins] [ord::dbu_to_microns $distance] $added $location]
            incr added
        }
    }
    return $added
}

# PORT BUFFERS
# Every port that switches needs a buffer of its own. The scan stitch joins
# the chain outputs straight to the last flop, which also feeds logic, so the
# buffer goes between that net and the port. Returns the number added.
proc add_port_buffers {} {
    set block [ord::get_db_block]
    set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set added 0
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

        # The port keeps its net, whose name may be the port's own, and the
        # cells move to a new inner net. The other way round, the written
        # netlist can join the buffer's output to an input port.
        set port [$bterm getName]
        set suffix [string map {[ _ ] {}} $port]
        set buffer [odb::dbInst_create $block $port_buffer port_buffer_$suffix]
        set inner [odb::dbNet_create $block port_inner_$suffix]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
        set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "port buffer on $port ([$bterm getIoType])"
        incr added
    }
    return $added
}

# HOLD BUFFERS
# A buffer goes in front of each endpoint under its hold margin at FF, beside
# the endpoint, as long as the endpoint's setup slack at SS can pay for it.
# The slices' input pins have a margin of their own. A few rounds, since one
# buffer (about 12 ps at FF) may not be enough. The endpoints of a round are
# read out before any insertion, which leaves the timer's paths dangling.
# Returns the number of buffers added.
proc insert_hold_buffers {margin slice_margin setup_margin} {
    set buffer_cell BUFx2_ASAP7_75t_R
    set block [ord::get_db_block]
    set added 0
    set skipped {}
    for {set round 0} {$round < 4} {incr round} {
        set ends {}
        foreach end [find_timing_paths -path_delay min -scenes ff \
            -slack_max [expr {max($margin, $slice_margin)}] -group_path_count 2000 -endpoint_path_count 1] {
            lappend ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
        }
        set inserted 0
        foreach {name slack} $ends {
            set wanted [expr {[string match u_slice*/* $name] ? $slice_margin : $margin}]
            if {$slack >= $wanted || [dict exists $skipped $name]} continue
            set pin [sta::find_pin $name]
            set iterm [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
            if {$iterm eq "NULL"} {
                dict set skipped $name port
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup < $setup_margin + 40} {
                dict set skipped $name [format "setup slack %.1f" $setup]
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [$box xCenter]
                set y [$box yCenter]
            }
            set index 0
            while {[$block findInst hold_buffer_$index] ne "NULL"} {
                incr index
            }
            insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name hold_buffer_$index -net_name hold_buffer_net_$index
            incr inserted
        }
        puts "hold buffers, round $round: $inserted"
        incr added $inserted
        if {!$inserted} break
    }
    dict for {name reason} $skipped {
        puts "hold buffers: none for $name ($reason)"
    }
    return $added
}
