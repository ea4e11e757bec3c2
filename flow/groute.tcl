# Dorado-OFM global route

set flow_dir $::env(FLOW_DIR)
set fast_corner 1
source flow/libraries.tcl
read_db $flow_dir/6_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Layers and capacity
# M1 is left to the cells' pins, and the lower layers keep room for the
# detailed router's access to the dense cell rows.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# Route and report congestion
# The stage finishes with congestion left, so that its report and timing can
# be read. The detailed route refuses a global route that still overflows.
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $flow_dir/7_groute_congestion.rpt -verbose

# Repair antennas
repair_antennas -ratio_margin 10
check_antennas

# Repair on the routed estimate and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/7_groute_congestion_final.rpt

# Report
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -min -digits 1
report_tns -min -digits 1
source flow/report.tcl

write_db $flow_dir/7_groute.odb
write_guides $flow_dir/7_groute.guide
write_def $flow_dir/7_groute.def
