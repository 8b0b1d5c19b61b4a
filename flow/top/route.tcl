source $::env(FLOW_DIR)/setup.tcl
set build $::env(BUILD_DIR)

# SLICE VIEWS
foreach corner {ss ff} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/awb_slice_$corner.lib
}

read_db $build/cts.odb
source $platform/setRC.tcl

# CONSTRAINTS
# The global router finds the clock nets through the timer's clocks, so the SDC
# is read before it. It is read again once the wires are estimated, below.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}

# CLOCK CELLS
# Every buffer, inverter and clock gate of both trees is held in place through
# the repairs below, since the incremental global route takes a moved cell's
# nets again without the clock layers.
proc hold_clock_cells {} {
    set block [ord::get_db_block]
    set queue [list [$block findNet isp_clk] [$block findNet hclk]]
    set held 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            if {[$inst getPlacementStatus] eq "FIRM"} continue
            $inst setPlacementStatus FIRM
            incr held
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    puts "clock cells held: $held"
}
hold_clock_cells

# EDITS
# Port buffers and split clock leaves go in before global route, so that both
# routers take them with everything else. The leaves are judged at 45 ps at SS
# on placement parasitics, which leaves room for the routed wires under the
# 60 ps limit at TT. The placer is set up first, since insert_buffer divides
# by zero without it, and the cells are legal, so that call moves nothing.
source $::env(FLOW_DIR)/top/edits.tcl
estimate_parasitics -placement
detailed_placement -max_displacement {60 90}
puts "clock leaf buffers: [split_clock_leaves 45]"
puts "port buffers: [add_port_buffers]"

# REPAIR ON PLACEMENT PARASITICS
# The timing repairs come before global route, since after it every
# repeater's net is routed again over the whole grid, which did not finish in
# 15 minutes. Routed slack is closed by the ECO stage's threshold swaps.
#
# The clock wires are estimated on M5, as at the tree stage, since the kit's
# default clock resistance is 2.7 times M5's. Design and setup repair take
# every signal wire on M2, the most resistive signal layer, with a 20% slew
# and cap margin, because the placement estimate missed slews that
# extraction found. Hold repair goes back to the default signal estimate,
# since slower data wires hide hold misses, and keeps 15 ps for extraction.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M2
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -skip_buffer_removal
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
detailed_placement -max_displacement {60 90}
check_placement -verbose

# GLOBAL ROUTE
# Signals on M2 to M7 and the clock on M4 to M7. M1 carries only the cells' own
# pins and the rails, and M8 and M9 only the grid. M2 and M3 are kept well
# below their tracks, since the detailed router needs them for pin access. M6
# and M7 take what the lower layers give up. The tree stage balanced the
# clock on a global route with these settings (route_top).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose

# SLICE COLUMNS
# The columns' drivers are sized again on this stage's own route.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/top/clock_balance.tcl
level_slice_columns

# REGION TRIM
# The routing stage's own global route moves the regions again. With the
# target taken afresh in the same way, a late region's delay buffers are
# moved to faster threshold flavours, one at a time, which keeps their
# outlines and wires, and an early region gets further delay buffers as at
# the tree stage.
proc tap_pads {region} {
    global block
    set pads {}
    set net [[[$block findInst clkbuf_tap_$region] findITerm A] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_pad_* [[$driver getInst] getName]]} break
        lappend pads [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $pads
}

proc trim_regions {} {
    global block
    set pins [clock_regions]
    set ranges [region_ranges $pins]
    set slice_early {}
    set lates {}
    dict for {region range} $ranges {
        lappend lates [lindex $range 1]
        if {[string match slices* $region]} {
            lappend slice_early [lindex $range 0]
        }
    }
    set target [expr {([tcl::mathfunc::min {*}$slice_early] + [tcl::mathfunc::max {*}$lates]) / 2.0}]
    puts [format "clock trim: target middle %.1f ps" $target]
    if {![info exists ::pad_count]} {
        set ::pad_count 0
    }
    dict for {region region_pins} $pins {
        if {[string match slices* $region]} continue
        lassign [dict get $ranges $region] early late
        set middle [expr {($early + $late) / 2.0}]
        set before $middle
        set swaps 0
        foreach flavour {L SL} {
            foreach inst [tap_pads $region] {
                if {$middle <= $target + 3.0} break
                set name [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base current]} continue
                if {$current eq "SL" || ($current eq "L" && $flavour eq "L")} continue
                $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
                incr swaps
                lassign [arrival_range $region_pins] early late
                set middle [expr {($early + $late) / 2.0}]
            }
        }
        set added 0
        if {$target - $middle > 12.0} {
            set added [expr {max(1, round(($target - $middle) / 23.0))}]
            global_route -start_incremental
            pad clkbuf_tap_$region $added
            global_route -end_incremental -allow_congestion
            estimate_parasitics -global_routing
            lassign [arrival_range $region_pins] early late
            set middle [expr {($early + $late) / 2.0}]
        }
        puts [format "clock trim: %s, %d swaps, %d buffers, middle from %.1f to %.1f ps" \
            $region $swaps $added $before $middle]
    }
    estimate_parasitics -global_routing
}
trim_regions

# A swap marks its nets' parasitics invalid, and only the placement estimate
# clears that mark, without which the next repair stops (EST-0104). The
# routed estimate then comes back.
estimate_parasitics -placement
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# The SDC is read again once the routed wires are estimated, since each port's
# budget counts from the registers' mean clock arrival at the moment it is
# read. The slews are repaired once more on the routed wires with a 35%
# margin, since the detailed router can lengthen a long hop by half again
# (runs/top-17.rst).
#
# Hold buffers then go in where the routed clocks leave a hold path short.
# The slices' pins keep 20 ps, since extraction read up to 9.3 ps less there
# and the slice's view reads hold about 4 ps kinder than flat timing
# (runs/top-14.rst). Other endpoints keep 5 ps.
read_sdc $::env(SDC_FILE)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "repair on routed wires: start [clock format [clock seconds] -format %H:%M:%S]"
repair_design -slew_margin 35 -cap_margin 20
global_route -start_incremental
puts "hold buffers: [insert_hold_buffers 5 20 5]"
detailed_placement -max_displacement {60 90}
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt
check_placement -verbose
puts "repair on routed wires: end [clock format [clock seconds] -format %H:%M:%S]"

# REPORTS
estimate_parasitics -global_routing
write_regions grt
write_top_report grt
write_db $build/grt.odb
