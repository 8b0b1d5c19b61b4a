# Timing, clock and area figures of a top stage, into BUILD_DIR/STAGE_timing.rpt
# and BUILD_DIR/STAGE_summary.txt, with the report procedures of the slice flow.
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
    write_timing_report $report
    set figures [slack_figures]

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

    append_arrivals $report "Slice clock pins, late arrival at ss without derate (ps)" $slices 24

    set figures [dict merge $figures [cell_figures]]
    write_summary $build/${stage}_summary.txt $figures
    puts [exec cat $build/${stage}_summary.txt]
}
