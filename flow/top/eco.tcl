source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
set build $::env(BUILD_DIR)

# The top's last timing repair, on the routed and extracted database. Setup
# takes the next faster threshold flavour and hold the next slower one, which
# needs no placement or routing. With ECO_BUFFERS=1, hold paths whose cells
# are RVT already get buffers as well, which are legalized into the gaps of
# the filler cells, and nets still over the slew limit lose their wires to
# be routed again higher up. These nets are routed by flow/top/eco_route.py,
# which runs the route and fill steps below.

if {$::env(ECO_STEP) eq "extract"} {
    eco_extract {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
    exit
}

proc eco_fill {} {
    place_fillers
    check_placement -verbose
    global_connect
}

# DETAILED ROUTE
# A pin without an access point (DRT-1231) can stop the router on a net that
# was not touched. That net loses its wires too and the router runs again.
if {$::env(ECO_STEP) eq "route"} {
    read_db $build/eco_edited.odb
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1} message]} break
        if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> name]} {
            error $message
        }
        set net [[$block findITerm $name] getNet]
        puts "eco route: $name has no access point, net [$net getName] routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    eco_fill
    eco_write
    exit
}

# FILL
# For the nets routed alone and spliced into the edited top.
if {$::env(ECO_STEP) eq "fill"} {
    read_db $::env(ECO_DB)
    eco_fill
    eco_write
    exit
}

# SLICE VIEWS
foreach corner {ss ff} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/awb_slice_$corner.lib
}
file delete $build/eco_nets.txt $build/eco_raised_nets.txt $build/eco_edited.odb
eco_load
set block [ord::get_db_block]
set before [eco_figures before]
set buffers [expr {[info exists ::env(ECO_BUFFERS)] && $::env(ECO_BUFFERS)}]

# Margins in ps over the difference between this extraction and sign-off's.
# The slice's view reads hold at its input pins about 4 ps kinder than flat
# timing of both netlists does (run record top-13), so the slice pins get
# that much more.
set setup_margin 5
set hold_margin 3
set slice_hold_margin 10

# The cells before any edit, each with its width, to find new and resized ones.
set widths {}
foreach inst [$block getInsts] {
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
}

# SWAPS
set counts [dict create]
dict set counts "setup swaps" [swap_for_setup $setup_margin {R L L SL SL {}}]
dict set counts "hold swaps" [swap_for_hold $hold_margin $setup_margin {SL L L R R {}}]
dict set counts "slew swaps" [swap_for_slew $hold_margin {R L L SL SL {}}]

if {!$buffers} {
    set after [eco_figures after]
    eco_write_summary $before $after $counts
    eco_write
    exit
}

# INCREMENTAL ROUTE
# Global route follows every edit from here on, with the routing stage's
# layers and adjustments. The fillers come out first to leave room. It starts
# after the swaps, which keep each cell's outline and pins, so that their
# nets keep their wires.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.25
global_route -start_incremental

# BUFFERS
# Only hold buffers, placed at their load pins. Slews are left to the swaps,
# since repair_design here has no parasitics for the routed nets (EST-0027)
# and buffers slews that extraction reads clean (run record top-18).
source $::env(FLOW_DIR)/top/edits.tcl
dict set counts "hold buffers" [insert_hold_buffers $hold_margin $slice_hold_margin $setup_margin]
set after [eco_figures after]

# RAISED NETS
# A pin that the swaps leave over the slew limit ends a long wire, and in
# top-21 both such wires crossed a slice on 116 um of M2 along the die edge,
# where no repeater can stand. Their nets are routed again on M4 to M7, the
# clock's layers, whose resistance per micron is under half that of M2.
# Larger drivers, up to BUFx24, took off at most 24 ps there (run record
# eco-stage-2). Clock nets are left to the tree.
set raised {}
foreach name [slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "eco: slew at $name left as it is, not a cell pin"
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        puts "eco: slew at $name left as it is, net [$net getName] is a clock, special or without wires"
        continue
    }
    dict set raised [$net getName] $net
}
dict set counts "nets raised" [dict size $raised]

# LEGALIZATION
# Only new and resized cells may move. Every other cell is locked through the
# detailed placement and gets its own status back after it.
set changed {}
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $widths $name] || [dict get $widths $name] != [[$inst getMaster] getWidth]} {
        lappend changed $inst
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status ne "LOCKED"} {
        dict set statuses $name $status
        $inst setPlacementStatus LOCKED
    }
}
dict set counts "cells placed" [llength $changed]
if {![llength $changed] && ![dict size $raised]} {
    dict set counts "nets rerouted" 0
    eco_write_summary $before $after $counts
    eco_fill
    eco_write
    exit
}
if {[llength $changed]} {
    detailed_placement
}
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# The nets of every new or moved cell and the raised nets lose their wires,
# so that both routers take them again.
set nets $raised
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Every net that the global route leaves without wires is listed, also one
# that no edit touched.
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set nets [$net getName] $net
    }
}
dict set counts "nets rerouted" [dict size $nets]

# The edited top and the nets to route, for flow/top/eco_route.py.
eco_write_summary $before $after $counts
write_db $build/eco_edited.odb
set handle [open $build/eco_nets.txt w]
puts $handle [join [dict keys $nets] \n]
close $handle
if {[dict size $raised]} {
    set handle [open $build/eco_raised_nets.txt w]
    puts $handle [join [dict keys $raised] \n]
    close $handle
}
