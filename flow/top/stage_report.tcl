# Timing, clock and area figures of a top stage, into BUILD_DIR/STAGE_timing.rpt
# and BUILD_DIR/STAGE_summary.txt, with the slice flow's arrival procedures.
source $::env(FLOW_DIR)/report.tcl

# The slice view's own insertion at SS, from its max_clock_tree_path arc, or
# its earliest register from the min arc.
proc slice_tree_delay {{kind max}} {
    set channel [open $::env(SLICE_VIEWS)/awb_slice_ss.lib]
    set text [read $channel]
    close $channel
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    if {![regexp $pattern $text -> delay]} {
        return 0.0
    }
    return $delay
}

proc write_top_report {stage} {
    global build
    set report $build/${stage}_timing.rpt
    report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 >> $report
    report_clock_skew -setup -scenes ss -digits 1 >> $report
    report_clock_skew -hold -scenes ff -digits 1 >> $report

    set figures {}
    dict set figures "setup WNS ss (ps)" [sta::time_sta_ui [sta::worst_slack_scene ss max]]
    dict set figures "setup TNS ss (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]]
    dict set figures "hold WNS ff (ps)" [sta::time_sta_ui [sta::worst_slack_scene ff min]]
    dict set figures "hold TNS ff (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ff min]]
    dict set figures "hold WNS ss (ps)" [sta::time_sta_ui [sta::worst_slack_scene ss min]]

    # CLOCK ARRIVALS
    # The budget is before derate, so the derates go first and are not restored.
    unset_timing_derate
    set isp_registers {}
    set ahb_registers {}
    foreach pin [all_registers -clock_pins] {
        if {[string match u_slice*/* [get_full_name $pin]]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] && [get_property [lindex $clocks 0] name] eq "hclk"} {
            lappend ahb_registers $pin
        } else {
            lappend isp_registers $pin
        }
    }
    set slice_pins [get_pins u_slice*/isp_clk]
    set registers [clock_arrivals $isp_registers]
    set slices [clock_arrivals $slice_pins]
    set ahb [clock_arrivals $ahb_registers]
    lassign [spread $registers ss] register_early register_late
    lassign [spread $slices ss] slice_early slice_late
    lassign [spread $ahb ss] ahb_early ahb_late
    set tree [slice_tree_delay]
    dict set figures "slice pins ss, min (ps)" $slice_early
    dict set figures "slice pins ss, max (ps)" $slice_late
    dict set figures "top registers ss, min (ps)" $register_early
    dict set figures "top registers ss, max (ps)" $register_late
    dict set figures "slice view tree (ps)" $tree
    dict set figures "flat insertion ss, max (ps)" [expr {max($register_late, $slice_late + $tree)}]
    dict set figures "top skew ss (ps)" [expr {$register_late - $register_early}]
    dict set figures "flat skew ss, top part (ps)" [expr {max($register_late, $slice_late + $tree) \
        - min($register_early, $slice_early + $tree)}]
    # The slices' earliest registers come one min arc after their pins.
    set tree_early [slice_tree_delay min]
    dict set figures "slice view tree, min arc (ps)" $tree_early
    dict set figures "flat skew ss (ps)" [expr {max($register_late, $slice_late + $tree) \
        - min($register_early, $slice_early + $tree_early)}]
    dict set figures "hclk registers ss, min (ps)" $ahb_early
    dict set figures "hclk registers ss, max (ps)" $ahb_late

    set handle [open $report a]
    puts $handle "\nSlice clock pins, late arrival at ss without derate (ps)"
    dict for {pin arrival} [dict get $slices ss] {
        puts $handle [format "%-24s %7.1f" $pin $arrival]
    }
    close $handle

    # CELLS
    # Taps count in the area, and fill, decap and the slices do not.
    set block [ord::get_db_block]
    set cells 0
    set clock_cells 0
    set hold_cells 0
    set slvt 0
    set cell_area 0.0
    set slice_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set slice_area [expr {$slice_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match clkbuf_* [$inst getName]] || [string match ICG* [$master getName]]} {
            incr clock_cells
        }
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
        }
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    dict set figures "cells without taps or fill" $cells
    dict set figures "clock tree cells and gates" $clock_cells
    dict set figures "hold buffers" $hold_cells
    dict set figures "cell area with taps (um2)" $cell_area
    dict set figures "utilization (%)" [expr {100 * ($cell_area + $slice_area) / $core_area}]
    dict set figures "SLVT share (%)" [expr {100.0 * $slvt / $cells}]

    set summary [open $build/${stage}_summary.txt w]
    dict for {label value} $figures {
        if {![string is integer $value]} {
            set value [format %.1f $value]
        }
        puts $summary [format "%-32s %9s" $label $value]
    }
    close $summary
    puts [exec cat $build/${stage}_summary.txt]
}
