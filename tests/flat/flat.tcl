set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
set slice_count 8
suppress_msg 1212
puts "FLAT SESSION $mode $corner"

proc need {path} {
    if {![file readable $path]} {
        error "FLAT FAIL: $path is missing"
    }
    return $path
}

# LIBRARIES
# One corner a session, as sign-off times it.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix [dict get {ss SS ff FF} $corner]
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsearch -all -inline -not [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib.gz] *_250407.lib.gz]
        if {[llength $found] != 1} {
            error "FLAT FAIL: no single $group ${vt}VT $suffix library in $nldm"
        }
        read_liberty [lindex $found 0]
    }
    read_liberty [need $nldm/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty [need $nldm/$macro.lib]
}

# NETLISTS
# The slice's own netlist stands in for its abstract, so no slice Liberty is read.
read_verilog [need $::env(FLAT_SLICE_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design awb_top

set slices [get_cells -filter "ref_name == awb_slice" *]
puts "FLAT SLICES [llength $slices]"
if {[llength $slices] != $slice_count} {
    error "FLAT FAIL: [llength $slices] awb_slice instances linked, expected $slice_count"
}

# PARASITICS
# Each copy of the slice reads the slice's SPEF under its own instance path.
read_spef [need $::env(FLAT_TOP_SPEF)]
set slice_spef [need $::env(FLAT_SLICE_SPEF)]
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
}

# CONSTRAINTS
# The top's SDC is sourced from the project root with the mode set, as sign-off
# reads it. The slices' registers are hidden from the SDC's mean clock arrival,
# because at sign-off the slice is an abstract that the mean leaves out, and the
# port budgets must refer to the same registers.
set signoff_names [dict create SIGNOFF_MODE $mode SIGNOFF_CORNER $suffix \
    SIGNOFF_ROLE [dict get {ss slow ff fast} $corner]]
dict for {name value} $signoff_names {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set kept {}
    foreach object [all_registers_flat {*}$args] {
        if {![string match u_slice* [get_full_name $object]]} {
            lappend kept $object
        }
    }
    return $kept
}
source [need $::env(FLAT_SDC)]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach reference [lsort [array names ::clock_arrival::chosen]] {
    puts "FLAT REFERENCE [string map {, " "} $reference]"
}

# The slice's SDC doubles the derate on the typical-only memories. The top's
# SDC does not name them, so it is repeated here.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. The scan enable is
# therefore held on the flops' SE pins alone, and the gates pass the clock.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set flop_enables {}
    foreach pin [get_pins -hierarchical */SE] {
        if {![string match ICG* [get_name [[$pin instance] cell]]]} {
            lappend flop_enables $pin
        }
    }
    set_case_analysis 1 $flop_enables
    puts "FLAT SHIFT [llength $flop_enables] flop scan enables held at 1"
}

foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ANNOTATION
# A driver may go without parasitics only when its net reaches no load, as on
# the dummy clock loads and the unused SRAM outputs.
report_parasitic_annotation -report_unannotated > $work/annotation.rpt
set channel [open $work/annotation.rpt]
set lines [split [read $channel] \n]
close $channel
set drivers 0
set missing {}
foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        incr drivers
        if {$partial ne "" && $count > 0} {
            lappend missing "$count partially annotated drivers"
        }
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend missing "$name (not found)"
        continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && [$other is_leaf]} {
            lappend missing $name
            break
        }
    }
    $pins finish
}
if {$drivers != 2} {
    error "FLAT FAIL: cannot read $work/annotation.rpt"
}
puts "FLAT ANNOTATION [llength $missing] [join [lrange $missing 0 4] " "]"

# ENDPOINTS
# In shift mode the D pin of a scan flop is deselected, so it is not counted.
check_setup -verbose -unconstrained_endpoints > $work/unconstrained.rpt
set channel [open $work/unconstrained.rpt]
set lines [split [read $channel] \n]
close $channel
set stated ""
set unconstrained {}
set idle 0
foreach line $lines {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> stated]} {
        continue
    }
    if {[regexp {^Warning \d+: } $line]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$mode eq "shift" && $pin ne "NULL" && [string match */D $name]
            && [string match SDFH* [get_name [[$pin instance] cell]]]} {
        incr idle
        continue
    }
    lappend unconstrained $name
}
if {($stated eq "" && [llength $unconstrained]) || ($stated ne "" && $stated != [llength $unconstrained] + $idle)} {
    error "FLAT FAIL: cannot read $work/unconstrained.rpt"
}
puts "FLAT UNCONSTRAINED [llength $unconstrained] [join [lrange $unconstrained 0 4] " "]"
puts "FLAT IDLE $idle deselected scan flop D pins"

# SLACK
# Setup also counts recovery, gating setup and the bounded crossings, and hold
# counts removal and gating hold.
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
        set end [lindex $ends 0]
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        puts "FLAT SLACK $check [format %.1f $worst] [format %.1f $total] $from $to"
    } else {
        puts "FLAT SLACK $check none"
    }
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $work/$check.rpt
}

# CLOCK ARRIVALS
# Late arrivals of the rising isp_clk edge, with the SDC's derates, written for
# every register and macro clock pin of both levels. Clock gates are no sinks.
if {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK)} {
    proc late_rise {pin} {
        set found ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ isp_clk \^ \(clock prop\)} [$path tag]]} {
                set time [sta::time_sta_ui [$path arrival]]
                if {$found eq "" || $time > $found} {
                    set found $time
                }
            }
        }
        $paths finish
        return $found
    }

    set channel [open $work/clock_arrivals.txt w]
    puts $channel "pin isp_clk [late_rise [sta::find_pin isp_clk]]"
    set registers 0
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_name [[$pin instance] cell]]
        if {[string match ICG* $cell] || [string match fake* $cell]} {
            continue
        }
        set time [late_rise $pin]
        if {$time ne ""} {
            puts $channel "register [get_full_name $pin] $time"
            incr registers
        } elseif {![llength [get_property $pin clocks]]} {
            puts $channel "unclocked [get_full_name $pin]"
            incr unclocked
        }
    }
    set macros 0
    foreach instance [get_cells -hierarchical -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            set time [late_rise $pin]
            if {$time ne ""} {
                puts $channel "macro [get_full_name $pin] $time"
                incr macros
            }
        }
    }
    close $channel
    puts "FLAT CLOCK $registers registers $macros macro pins $unclocked unclocked"
}
puts "FLAT END $mode $corner"
