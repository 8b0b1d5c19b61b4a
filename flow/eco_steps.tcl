# Procedures of the ECO stage at both levels. Extraction drops the router's
# patches from the database that it runs on, so ECO_STEP=extract only writes
# eco_input.spef, and ECO_STEP=repair edits a fresh copy of the routed
# database.

# EXTRACTION
# The cuts get the platform's via resistances first, as in the finish stage,
# since the technology LEF gives them none.
proc eco_extract {vias} {
    global build platform
    read_db $build/routed.odb
    source $platform/setRC.tcl
    foreach {layer ohms} $vias {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco_input.spef
}

# The routed database, its SPEF in each corner, and the SDC after the SPEF,
# since at_mean_arrival fixes each port's reference register when it is read.
proc eco_load {} {
    global build platform
    read_db $build/routed.odb
    source $platform/setRC.tcl
    foreach corner {ss ff} {
        read_spef -corner $corner $build/eco_input.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# FIGURES
# Delays are found again from scratch first, since the incremental update can
# go wrong after a few hundred swaps and swaps back.
proc eco_figures {label} {
    sta::delays_invalid
    set figures [dict create \
        "setup WNS ss (ps)" [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
        "hold WNS ff (ps)" [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
        "hold WNS ss (ps)" [sta::time_sta_ui [sta::worst_slack_scene ss min]] \
        "max slew violations" [sta::max_slew_violation_count]]
    dict for {name value} $figures {
        puts [format "eco %-8s %-28s %9.1f" $label $name $value]
    }
    return $figures
}

proc eco_write_summary {before after counts} {
    global build
    set handle [open $build/eco_summary.txt w]
    puts $handle [format "%-36s %9s %9s" "" before after]
    dict for {name value} $before {
        puts $handle [format "%-36s %9.1f %9.1f" $name $value [dict get $after $name]]
    }
    dict for {name value} $counts {
        puts $handle [format "%-36s %9s %9d" $name "" $value]
    }
    close $handle
    puts [exec cat $build/eco_summary.txt]
}

# SWAPS
# The cells that drive a pin on the paths ending under a margin, worst first,
# each with the name of its output pin. A swap updates the timer and leaves
# the paths it returned dangling, so every cell is collected before any swap.
proc path_cells {delay scene margin} {
    set cells {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
        -group_path_count 200 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} continue ;# an output port
            if {![dict exists $cells [$inst getName]]} {
                dict set cells [$inst getName] [list $inst [get_full_name $pin]]
            }
        }
    }
    return $cells
}

# The twin of a cell in the flavour that the map gives for its own, or
# nothing. Cells that drive a clock net keep their flavour, so the tree stays
# as balanced, and dont_touch cells (the spares) keep theirs.
proc twin {inst map} {
    if {[$inst isDoNotTouch]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" \
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return ""
        }
    }
    if {![regexp {^(.*)_ASAP7_75t_(SL|R|L)$} [[$inst getMaster] getName] -> base flavour]} {
        return ""
    }
    set next [dict get $map $flavour]
    if {$next eq ""} {
        return ""
    }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    return [expr {$master eq "NULL" ? "" : $master}]
}

# Every cell on a path under the setup margin takes its twin, worst paths
# first, round by round, until no path is under it or nothing is left to swap.
proc swap_for_setup {margin map} {
    set swaps 0
    for {set round 0} {$round < 10} {incr round} {
        set cells [path_cells max ss $margin]
        if {![dict size $cells]} break
        set swapped 0
        dict for {name cell} $cells {
            set inst [lindex $cell 0]
            set master [twin $inst $map]
            if {$master eq ""} continue
            $inst swapMaster $master
            incr swapped
        }
        puts "eco setup round $round: [dict size $cells] cells on paths under $margin ps, $swapped swaps"
        incr swaps $swapped
        if {!$swapped} break
    }
    return $swaps
}

# A cell on a path under the hold margin takes its twin when its own setup
# slack stays over the setup margin, and goes back otherwise.
proc swap_for_hold {margin setup_margin map} {
    set swaps 0
    for {set round 0} {$round < 10} {incr round} {
        set cells [path_cells min ff $margin]
        if {![dict size $cells]} break
        set swapped 0
        dict for {name cell} $cells {
            lassign $cell inst pin
            set old [$inst getMaster]
            set master [twin $inst $map]
            if {$master eq ""} continue
            $inst swapMaster $master
            if {[catch {get_property [get_pins $pin] slack_max} slack] || $slack < $setup_margin} {
                $inst swapMaster $old
                continue
            }
            incr swapped
        }
        puts "eco hold round $round: [dict size $cells] cells on paths under $margin ps, $swapped swaps"
        incr swaps $swapped
        if {!$swapped} break
    }
    return $swaps
}

# The pins over the slew limit at SS, read from the timer's own report.
proc slew_pins {} {
    global build
    set count [sta::max_slew_violation_count]
    if {!$count} {
        return {}
    }
    report_check_types -max_slew -violators -scene ss > $build/eco_slew.rpt
    set handle [open $build/eco_slew.rpt]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $handle
    if {![llength $pins]} {
        error "eco: $count slew violations, but none read from $build/eco_slew.rpt"
    }
    return $pins
}

# The driver of every net with a pin over the slew limit at SS takes its
# twin, when its output's hold slack at FF stays over the hold margin.
proc swap_for_slew {hold_margin map} {
    set swaps 0
    for {set round 0} {$round < 4} {incr round} {
        set pins [slew_pins]
        if {![llength $pins]} break
        set drivers {}
        foreach name $pins {
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            foreach driver $pin {
                dict set drivers [get_full_name $driver] $driver
            }
        }
        set swapped 0
        dict for {name driver} $drivers {
            set inst [sta::sta_to_db_inst [$driver instance]]
            set old [$inst getMaster]
            set master [twin $inst $map]
            if {$master eq ""} continue
            $inst swapMaster $master
            if {[catch {get_property $driver slack_min} slack] || $slack < $hold_margin} {
                $inst swapMaster $old
                continue
            }
            incr swapped
        }
        puts "eco slew round $round: [llength $pins] pins over the limit, [dict size $drivers] drivers, $swapped swaps"
        incr swaps $swapped
        if {!$swapped} break
    }
    return $swaps
}

proc eco_write {} {
    global build
    write_db $build/final.odb
    write_def $build/final.def
}
