source tests/flat/flat.tcl

# Each group is searched for its worst path, one search a side. Pin slack
# is not used instead, because it gave a wrong value on an input port with no
# load (htrans[0]).
proc worst {args} {
    return [worst_from_other {} {*}$args]
}

# Paths from a start that matches skip are passed over. Up to four paths an
# endpoint are searched, so that the one left after the skipped ones is the
# worst of the rest.
proc worst_from_other {skip args} {
    set result {}
    foreach side {max min} {
        if {$skip eq ""} {
            set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
        } else {
            set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 4 -unique_paths_to_endpoint -sort_by_slack]
        }
        set found {INF - -}
        foreach end $ends {
            set start [get_full_name [get_property $end startpoint]]
            if {$skip eq "" || ![regexp $skip $start]} {
                set found [list [format %.1f [get_property $end slack]] $start [get_full_name [get_property $end endpoint]]]
                break
            }
        }
        lappend result {*}$found
    }
    return [join $result]
}

proc matched {kind pattern objects} {
    if {![llength $objects]} {
        error "PORTS FAIL: no $kind matches $pattern"
    }
    return $objects
}

# Every pattern of a group must match, so that a renamed pin cannot leave a
# group short without notice.
proc group_objects {kind command prefix patterns} {
    set objects {}
    foreach pattern $patterns {
        lappend objects {*}[matched $kind $prefix$pattern [$command -quiet $prefix$pattern]]
    }
    return $objects
}

set output [open $work/slack.txt w]

# SLICE PINS
set slice_groups {
    camera {cam_*}
    configuration {cfg_*}
    readback_address {rb_req rb_addr*}
    readback_data {rb_data*}
    status {st_start st_done}
    test {scan_* test_mode}
    reset {isp_rst_n}
}
if {$mode eq "shift"} {
    set slice_groups [dict filter $slice_groups key test]
}
set slice_names {}
foreach slice $slices {
    lappend slice_names [get_full_name $slice]
}
foreach slice [lsort $slice_names] {
    dict for {group patterns} $slice_groups {
        set pins [group_objects pin get_pins $slice/ $patterns]
        puts $output "slice $group $slice [worst -through $pins]"
    }
}

# TOP PORTS
# The cameras and gains are split by slice, as are the scan chains, of which
# the top's own are 32 to 39.
set port_groups {}
set top_chains {}
for {set chain 32} {$chain < 40} {incr chain} {
    lappend top_chains "scan_in\[$chain\]"
}
for {set index 0} {$index < $slice_count} {incr index} {
    set chains {}
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend chains "scan_in\[$chain\]"
    }
    if {$mode eq "func"} {
        lappend port_groups camera $index [list "cam${index}_*"]
        lappend port_groups gains $index [list "gain${index}_*"]
    }
    lappend port_groups scan_in $index $chains
    lappend port_groups scan_out $index [string map {scan_in scan_out} $chains]
}
lappend port_groups scan_in top $top_chains
lappend port_groups scan_out top [string map {scan_in scan_out} $top_chains]
if {$mode eq "func"} {
    lappend port_groups interrupts top {irq_ready irq_error}
    lappend port_groups ahb_inputs top {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}
    lappend port_groups ahb_outputs top {hreadyout hresp hrdata*}
    lappend port_groups reset top {isp_rst_n}
}

foreach {group column patterns} $port_groups {
    set ports [group_objects port get_ports {} $patterns]
    set directions [lsort -unique [lmap port $ports {get_property $port direction}]]
    if {$directions eq "input"} {
        puts $output "port $group $column [worst -from $ports]"
    } elseif {$directions eq "output"} {
        puts $output "port $group $column [worst -to $ports]"
    } else {
        error "PORTS FAIL: the ports of $group $column are $directions"
    }
}

# STATIONS
# Paths that end at a family's stations, so that a family's worst slack also
# covers the hops between its own stations and from the estimator. The reset
# gating in front of the control bits belongs to the reset family, whose
# stations are timed from their clock pins to every reset load.
set stations {
    camera {u_cam\d_st\d}
    readback_address {u_rba_st}
    readback_data {u_rbd\d_st|u_rbd_merge}
    status {u_stat\d_st|u_stat_east}
    gains {u_gain\d_st\d}
    configuration {u_cfg_st\d}
    reset {u_rst_st\d}
}
if {$mode eq "func"} {
    dict for {family pattern} $stations {
        set cells [matched "station cell" $pattern [get_cells -quiet -regexp "($pattern)\\..*"]]
        if {$family eq "reset"} {
            puts $output "station $family - [worst -from $cells]"
            continue
        }
        set data_pins {}
        foreach cell $cells {
            set pin [sta::find_pin "[get_full_name $cell]/D"]
            if {$pin ne "NULL"} {
                lappend data_pins $pin
            }
        }
        set data_pins [matched "station D pin" $pattern $data_pins]
        puts $output "station $family - [worst_from_other "^([dict get $stations reset])\\." -to $data_pins]"
    }
}

close $output
puts "PORTS END $mode $corner"
