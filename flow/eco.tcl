# Dorado-OFM timing repair on the routed design

set flow_dir $::env(FLOW_DIR)
set fast_corner 1
source flow/libraries.tcl
read_db $flow_dir/8_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Make room for sized and new cells
remove_fillers

# Repair setup and hold on the extracted wires
# The margins cover the gap between the flow's typical extraction and the
# sign-off corners.
define_process_corner -ext_model_index 0 typical
repair_routed_timing -rounds 3 -setup_margin 15 -hold_margin 10 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# Repair the nets that case analysis holds
# The functional constraints hold scan_mode and scan_en at 0, so the timer
# gives their nets no slew and the repair above passes them over, while their
# routed wires must still meet the limits. The case analysis is lifted for
# this repair alone, and the new buffers are routed below.
unset_case_analysis [get_ports {scan_mode scan_en}]
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Fill the rows again
# Only fillers go back, since decap cells in new places could meet wires
# already routed on M1.
set fill_masters {}
foreach flavour {L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Route what the repair left open
# Extraction drops the router's patches, so the route is finished again
# after the last round and saved before the report's extraction.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $flow_dir/8_eco_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/8_eco_antenna.rpt

write_db $flow_dir/8_eco.odb
write_def $flow_dir/8_eco.def

# Report on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
