source $::env(FLOW_DIR)/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/grt.odb

# DETAILED ROUTE
# The layers are the floorplan's. ASAP7 has no antenna rules, so check_antennas
# only confirms that nothing is found.
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -verbose 1
check_antennas -report_file $build/antennas.rpt

# Written before any extraction, which would drop the router's patches. The
# ECO stage (flow/eco.tcl) takes it from here.
write_db $build/routed.odb
