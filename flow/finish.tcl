source $::env(FLOW_DIR)/setup.tcl
set build $::env(BUILD_DIR)
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# HAND-OFF NETLIST
write_verilog $build/final.v

# EXTRACTION
# The kit has one set of extraction rules, so every corner reads the same
# parasitics. The technology LEF gives the cuts no resistance, which extraction
# would take as zero, so they get the platform's via resistances first.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
}

# REPORTS
source $::env(FLOW_DIR)/report.tcl
write_report final
