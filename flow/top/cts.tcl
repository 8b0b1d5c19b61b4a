source $::env(FLOW_DIR)/setup.tcl
set build $::env(BUILD_DIR)

# SLICE VIEWS
foreach corner {ss ff} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/awb_slice_$corner.lib
}

read_db $build/cts_scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}
set_wire_rc -clock -layer M5

# SCAN NETS
# The new chains cross the east region and the channels. The test controls are
# released for one repair, as at placement, so that the chains get buffered.
# The slices' scan pins have no slew limit in their views, so the 440 um runs
# from the east pins to the west column had one buffer each and a slew of
# 1.9 ns at the pin. A wire length limit splits them.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length 150
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement {60 90}

# TRUNK
# The isp_clk pin sits at the south end of ch1. Three buffers carry the clock up
# ch1 to where it crosses the horizontal channel, and every branch starts there.
source $::env(FLOW_DIR)/top/clock_balance.tcl
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

set port_net [$block findNet isp_clk]
set sinks [$port_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
set trunk $port_net
foreach {name y} [list clkbuf_trunk_0 4.0 clkbuf_trunk_1 90.0 clkbuf_trunk_2 $centre_y] {
    set trunk [add_buffer $trunk_master $name $centre_x $y $trunk]
}

# SLICE BRANCH
# The slices are reached by hand, in three levels along the horizontal channel:
# a root at the centre, one buffer where ch0 and ch2 cross the channel, then
# one under each column, between the facing clock pins of its two slices.
# Shared with the taps, the last trunk net got a repair buffer on its east
# half only, and the east columns came 12 ps late. The root is therefore fed
# beside the last trunk buffer, which leaves the slice pins 30 ps earlier
# than behind it, and the branch nets are made dont_touch once the balance
# is done.
set slice_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set slice_root [add_buffer $trunk_master clkbuf_slice_root $centre_x $centre_y \
    [$block findNet clkbuf_trunk_1_out]]
set slice_sides {}
lassign $slice_edges west0 east0 west1 east1 west2 east2 west3 east3
dict set slice_sides west [add_buffer $trunk_master clkbuf_slice_west [expr {($east0 + $west1) / 2.0}] \
    $centre_y $slice_root]
dict set slice_sides east [add_buffer $trunk_master clkbuf_slice_east [expr {($east2 + $west3) / 2.0}] \
    $centre_y $slice_root]
foreach column {0 1 2 3} {
    set north [[$block findInst u_slice$column] findITerm isp_clk]
    set box [$north getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set side [expr {$column < 2 ? "west" : "east"}]
    set net [add_buffer $slice_master clkbuf_slice_$column $x $centre_y [dict get $slice_sides $side]]
    $north connect $net
    [[$block findInst u_slice[expr {$column + 4}]] findITerm isp_clk] connect $net
}

# REGISTER TAPS
# Each region of the top gets its own tap at the centre, built out by the tree
# builder below: the west strip, the three vertical channels, the east half of
# the horizontal channel and the east region. The tree builder then moves each
# tap to the root of its own tree, so the tap nets run from the centre to the
# regions and are buffered by repair.
set taps {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set region [region_of [$iterm getInst]]
    if {![dict exists $taps $region]} {
        dict set taps $region [add_buffer $tap_master clkbuf_tap_$region $centre_x $centre_y $trunk]
    }
    $iterm connect [dict get $taps $region]
}
foreach region [lsort [dict keys $taps]] {
    puts "clock tap $region: [expr {[llength [[dict get $taps $region] getITerms]] - 1}] pins"
}
detailed_placement -max_displacement {60 90}

# CLOCK TREE
# Only the branch nets, the gated nets behind the clock gates and hclk are
# built. The trunk above the taps stays as placed.
set tree_nets {}
dict for {region net} $taps {
    lappend tree_nets [$net getName]
}
foreach net [$block getNets] {
    if {[string match *camera_clk [$net getName]] || [string match *control_clk [$net getName]]} {
        lappend tree_nets [$net getName]
    }
}
lappend tree_nets hclk
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 20 \
    -repair_clock_nets

# Clock buffers dropped next to a slice go to the nearest row, up to half a
# slice away.
detailed_placement -max_displacement {60 90}

# BALANCE
# Offsets in ps from the placement estimate to global route, by region: the
# mean of three runs' grt_regions.txt against cts_regions.txt on the old
# eight-row grid, which differed by up to 40 ps for the east region and 27 ps
# for ch2. Offsets measured again on the four-row grid (top-13) moved with the
# delay buffers that they chose: in top-15, global route then moved the
# regions by 10.5 to 61.1 ps, and the flat register skew came out 130.6 ps
# (90.0 ps in top-13 with these), with the camera's first stations 66 ps
# before the port registers' mean at SS. The hold buffers after global route
# (route.tcl) take up what the offsets leave at the slices' pins.
set routed_offsets {east 33.8 channel_east 27.6 west 13.2 ch0 9.0 ch1 15.5 ch2 9.9 slices_west 9.0
    slices_east 9.0}
balance_clock $routed_offsets
detailed_placement -max_displacement {60 90}
foreach pin [get_pins u_slice*/isp_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {![$net isDoNotTouch] && [$net getName] ne "clkbuf_trunk_1_out"} {
        $net setDoNotTouch 1
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
}

# PORT BUDGETS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {60 90}
check_placement -verbose
optimize_mirroring

# TRUNK RULE
# Every clock net that drives other clock buffers or a slice gets double
# spacing on the trunk layers. The width stays at the minimum, because M4 to M7
# allow only the widths of their width tables (0.048 and 0.064 are not among
# them), a wider wire needs 72 nm to its neighbours, and its joins with vias and
# normal wires left hundreds of rectangle-only markers that routing never cleared.
create_ndr -name clock_trunk -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match clkbuf_* [$inst getName]]} {
            set trunk 1
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "clock trunk: $trunk_nets nets with the double rule"

# TRUNK ROWS
# Every M8 strap carries a via stack at each M5 strap it crosses, and a stack's
# M6 pad fills the strap's height, so an M6 track under a strap is cut every
# 2.7 um. The slice branch and the east tap sat on the row of the VDD strap at
# the channel centre: global route took those nets over M7 detours and the
# east tap came out 300 ps after its driver. Every cell on a trunk net moves to
# the nearest row clear of the straps, so that the nets start and end between
# them.
set strap_bands {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend strap_bands [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set row_ys {}
foreach row [$block getRows] {
    lappend row_ys [lindex [$row getOrigin] 1]
}
set row_ys [lsort -integer -unique $row_ys]
proc clear_of_straps {low high} {
    foreach band $::strap_bands {
        if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
            return 0
        }
    }
    return 1
}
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
global_connect

write_db $build/cts.odb

# REPORTS
estimate_parasitics -placement
write_regions cts
write_top_report cts
