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
# is read before it (with no SDC it found 0 clock nets and routed the trees as
# signals, down to M2). It is read again once the wires are estimated, below.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}

# CLOCK CELLS
# Every buffer, inverter and clock gate of both trees is held in place through
# the repairs below. Legalization used to move some of them, and the
# incremental global route then took their nets again without the clock
# layers, down to M2 and M3 in the channels: the east slice columns came out
# 20 to 80 ps late, by a different amount in every run.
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
# routers take them with everything else. In top-7 they were missing at
# sign-off (four scan outputs without a port buffer, clock pins at 133.5 ps
# against 60 at TT). The leaves are judged on placement parasitics: clock pin
# slew is judged at TT, about 9% below SS on these leaves, and routed wires
# read slower than this estimate, so the limit is 45 ps at SS. The placer is
# set up before insert_buffer legalizes a buffer (it divided by zero
# otherwise); the cells are legal, so that first call moves nothing.
source $::env(FLOW_DIR)/top/edits.tcl
estimate_parasitics -placement
detailed_placement -max_displacement {60 90}
puts "clock leaf buffers: [split_clock_leaves 45]"
puts "port buffers: [add_port_buffers]"

# REPAIR ON PLACEMENT PARASITICS
# Every repair of this stage comes before global route. After it, each
# repeater has its net routed again by FastRoute with a scan of the whole
# 980 by 612 cell grid, and on slice-21's views that repair ran for over
# 15 minutes without finishing; the detailed placement after a hold repair
# there crashed in the router's callback. Routed slack is closed by the ECO
# stage's threshold swaps.
#
# The clock wires are estimated on M5, as at the tree stage: a scratch run
# with the kit's default clock resistance (2.7 times M5's) read hold -75.9 ps
# on 1,856 endpoints that the tree stage, on M5, had met.
# Design and setup repair take every signal wire on M2, the most resistive
# signal layer, and a 20% slew and cap margin: top-7 read data slews up to
# 431 ps at SS against 320 after extraction, where the placement estimate
# saw none over the limit. Hold repair goes back to the default signal
# estimate, since slower data wires hide hold misses, and keeps 15 ps, as
# extraction read hold about 8 ps worse than global route in the slice.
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
# below their tracks, since the detailed router needs them for pin access: at
# 0.25 on M2 to M5, the first pass left 2,272 end-of-line markers on M2. M6 and
# M7 were under 13% used and take what the lower layers give up.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# The SDC is read again once the routed wires are estimated, since each port's
# budget counts from the registers' mean clock arrival at the moment it is
# read. The margin repair on placement parasitics still left 55 pins over the
# 320 ps slew limit at SS after extraction in top-10 (worst 442 ps, on long
# station and repeater nets), so the slews are repaired once more on global
# route's wires. Without a margin here, top-13 still had 20 pins over the
# limit after extraction, the worst at 399.6 ps, 25% over, so the margin was
# 25%. That left one pin in top-16 at 323.9 ps after the ECO's slew swaps:
# a BUFx3 driving a 117 um hop, which the detailed router took over 176 um
# of wire. The margin is now 35%, so that such a net leaves global route
# with room for half as much wire again. In top-8 this repair never
# finished, with global route fighting the M6 cuts under the M8 straps; on
# the four-row grid global route itself takes 3.5 minutes.
#
# Hold buffers then go in where the routed clocks leave a hold path short.
# Global route moved the slice columns' clock by up to 27 ps from the
# placement estimate in top-13 (slices_east), and the stations did not move
# with them, which the hold repair before global route could not see. On the
# slices' input pins under 12 ps at global route, extraction read up to
# 9.3 ps less (u_slice3/cam_data[40]: 10.1 ps, then 0.8), and the slice's
# view reads hold at its pins about 4 ps kinder than flat timing does, so
# the slices' pins keep 20 ps here and other endpoints 5 ps.
estimate_parasitics -global_routing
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
# The regions' clock arrivals on routed wires give the offsets for the tree
# stage's balance.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/top/clock_balance.tcl
write_regions grt
write_top_report grt
write_db $build/grt.odb
