# Dorado-OFM finish

set flow_dir $::env(FLOW_DIR)
set fast_corner 1
source flow/libraries.tcl
read_db $flow_dir/8_eco.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Check the rows and supplies
global_connect
check_placement -verbose

# Save the layout
# Extraction drops the router's patches, so the database and DEF are written
# before it.
write_db $flow_dir/9_final.odb
write_def $flow_dir/9_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $flow_dir/9_final.v

# Extract the routed wires and report
define_process_corner -ext_model_index 0 typical
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew
report_worst_slack -min -digits 1
report_tns -min -digits 1
source flow/report.tcl
