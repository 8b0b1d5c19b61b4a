source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
set build $::env(BUILD_DIR)

# The slice's last setup repair, on the routed database, by threshold swaps
# only. A cell and its SLVT twin have the same outline and pins, so a swap
# needs no placement or routing, and the routed wires stay as the router left
# them.

if {$::env(ECO_STEP) eq "extract"} {
    eco_extract {V1 17.2 V2 17.2 V3 17.2 V4 11.8}
    exit
}

eco_load
set before [eco_figures before]

# SWAPS
# The margin covers the difference between this extraction and sign-off's.
set swaps [swap_for_setup 5 {R SL L SL SL {}}]

set after [eco_figures after]
eco_write_summary $before $after [dict create "cells swapped to SLVT" $swaps]
eco_write
