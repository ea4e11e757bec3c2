# Dorado-OFM finish

set flow_dir $::env(FLOW_DIR)
set fast_corner 1
source flow/libraries.tcl
read_db $flow_dir/8_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Fill the rows
# Decap cells go first, where they fit, and the rest takes fillers.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Extract the routed wires and report
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew
report_worst_slack -min -digits 1
report_tns -min -digits 1
source flow/report.tcl

write_db $flow_dir/9_final.odb
write_def $flow_dir/9_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $flow_dir/9_final.v
