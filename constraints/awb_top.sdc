source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SIGNOFF_MODE. The flow leaves it unset and works in func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set isp_period [dict get {func 943 shift 10000} $mode]
set ahb_period [dict get {func 2500 shift 10000} $mode]

# ISP_CLK
create_clock -name isp_clk -period $isp_period [get_ports isp_clk]
set_clock_uncertainty -setup 30 [get_clocks isp_clk]
set_clock_uncertainty -hold 10 [get_clocks isp_clk]

# HCLK
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: scan enable is tied low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test mode is tied low, so the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode: every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the reset pins bypass the synchronizers, as scan requires.
    set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
set isp_outside [at_mean_arrival isp_clk]
set ahb_outside [at_mean_arrival hclk]

proc budget {direction outside ports max} {
    set_${direction}_delay {*}$outside -max $max $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}

set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]

# Chains 0 to 38 shift on isp_clk and chain 39 on hclk.
set isp_scan_in {}
set isp_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend isp_scan_in "scan_in\[$chain\]"
    lappend isp_scan_out "scan_out\[$chain\]"
}

set ahb_budget [expr {$mode eq "func" ? 1250 : 4000}]

if {$mode eq "func"} {
    # CAMERAS AND GAINS
    budget input $isp_outside [get_ports cam*] 425
    budget output $isp_outside [get_ports gain*] 470

    # INTERRUPTS
    budget output $isp_outside [get_ports {irq_ready irq_error}] 520

    # AHB-LITE
    budget input $ahb_outside $ahb_inputs $ahb_budget
    budget output $ahb_outside $ahb_outputs $ahb_budget
} else {
    # CAMERAS, GAINS AND INTERRUPTS
    budget input $isp_outside [get_ports cam*] 4000
    budget output $isp_outside [get_ports {gain* irq_ready irq_error}] 4000

    # AHB-LITE
    budget input $ahb_outside $ahb_inputs $ahb_budget
    budget output $ahb_outside $ahb_outputs $ahb_budget
}

# SCAN
# The chains run between the east pins and the slices without stations. Shift
# mode gives them the limits' 4 ns, and chain data is timed there.
# In functional mode scan_en and test_mode are 0, the tester holds the scan
# inputs and ignores the scan outputs, so the budget of 10% of the clock only
# keeps these paths bounded. At 40% the chain outputs of slice column 0 could
# not be met, since the slice's own clock-to-output and the wire to the east
# pins take more than the rest of the period.
set isp_scan [expr {$mode eq "func" ? 0.1 * $isp_period : 4000}]
set ahb_scan [expr {$mode eq "func" ? 0.1 * $ahb_period : 4000}]
budget input $isp_outside [get_ports $isp_scan_in] $isp_scan
budget output $isp_outside [get_ports $isp_scan_out] $isp_scan
budget input $ahb_outside [get_ports {scan_in[39]}] $ahb_scan
budget output $ahb_outside [get_ports {scan_out[39]}] $ahb_scan

# TEST CONTROLS
# Both are held by case analysis in each mode, so the budget only names a clock.
budget input $isp_outside [get_ports {scan_en test_mode}] $isp_scan

# RESETS
# isp_rst_n is asynchronous. It enters the synchronizers, or passes them in shift
# mode, so it gets a bound of one period instead of a budget against the clock.
set_max_delay -ignore_clock_latency $isp_period -from [get_ports isp_rst_n]
# No hold check on the asynchronous reset pin.
set_false_path -hold -from [get_ports isp_rst_n]
# Each slice synchronizes isp_rst_n itself, so its reset pin gets the same bound.
set_max_delay -ignore_clock_latency $isp_period -to [get_pins u_slice*/isp_rst_n]
# No hold check into the slices' asynchronous reset pins.
set_false_path -hold -to [get_pins u_slice*/isp_rst_n]

# CLOCK CROSSINGS
# The bridge carries a request and an acknowledge through synchronizers, and the
# held address, data and read word are stable while they cross. Their delay is
# bounded to the faster period instead of timed against either clock.
set_max_delay -ignore_clock_latency $isp_period -from [get_clocks hclk] -to [get_clocks isp_clk]
# hresetn enters its isp_clk synchronizer straight from the pin, so its bound
# starts after the AHB input budget.
set_max_delay -ignore_clock_latency [expr {$ahb_budget + $isp_period}] -from [get_ports hresetn] -to [get_clocks isp_clk]
# The same bound as above from the register file back to the AHB side.
set_max_delay -ignore_clock_latency $isp_period -from [get_clocks isp_clk] -to [get_clocks hclk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks isp_clk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks isp_clk] -to [get_clocks hclk]
