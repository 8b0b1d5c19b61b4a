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
# The test controls are released for one repair, as at placement, so that the
# new chains get buffered. The slices' scan pins have no slew limit in their
# views, so a wire length limit splits the long runs to the west column.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length 150
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement {60 90}

# TRUNK
# Three buffers carry the clock from the pin at the south end of ch1 up to the
# horizontal channel, where every branch starts.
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
# Three levels along the horizontal channel: a root at the centre, one buffer
# where ch0 and ch2 cross it, then one under each column between the facing
# clock pins of its two slices. The root is fed beside the last trunk buffer
# rather than behind it, since a repair buffer on the shared net delayed the
# east columns only.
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
# One tap per region at the centre. The tree builder moves each tap to the
# root of its own tree, so the tap nets run from the centre to the regions.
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
# Only the tap nets, the gated nets behind the clock gates and hclk are built.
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

# LEAF COPIES
# Leaves wider than the cluster diameter get a buffer copy per far group
# before anything is measured. Clock buffers dropped next to a slice then go
# to the nearest row, up to half a slice away.
source $::env(FLOW_DIR)/top/edits.tcl
puts "clock leaf copies: [copy_far_leaves 30]"
detailed_placement -max_displacement {60 90}

# TRUNK RULE
# Every clock net that drives other clock buffers or a slice gets double
# spacing on the trunk layers. The width stays at the minimum, since M4 to M7
# take only the widths of their width tables and a wider wire's joins left
# rectangle-only markers that routing never cleared (runs/top-6.rst).
create_ndr -name clock_trunk -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_nets 0
foreach net [$block getNets] {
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
move_trunk_cells

# BALANCE
# The regions are levelled on the arrivals of a global route of the whole
# top, since the placement estimate misses the routed layers and detours
# (runs/bal-1.rst). The slice branch is held once it is levelled.
route_top
balance_clock
detailed_placement -max_displacement {60 90}
foreach pin [get_pins u_slice*/isp_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {![$net isDoNotTouch] && [$net getName] ne "clkbuf_trunk_1_out"} {
        $net setDoNotTouch 1
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
}

# PORT BUDGETS
estimate_parasitics -placement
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

# Legalization after the repair can put trunk cells back under a strap.
move_trunk_cells
global_connect

write_db $build/cts.odb

# REPORTS
# The regions come from a fresh global route, the timing from the placement
# estimate that the repair above worked on.
route_top
write_regions cts
estimate_parasitics -placement
write_top_report cts
