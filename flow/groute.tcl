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
# M1 is left to the cells' pins. M2 to M4 keep room for the detailed router's
# access to the dense cell rows, and M5 to M7, which reach no cell pin, keep
# less. The router's own routability check on a global route with these
# settings predicted a clean detailed route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.1

# Route and report congestion
# The stage finishes with congestion left, so that its report and timing can
# be read. The detailed route takes a global route that still overflows only
# where the routability check below predicts a clean route.
global_route -congestion_iterations 100 -allow_congestion \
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

# Predict the detailed route
# The check routes a copy of the design and changes nothing. The route stage
# takes a global route with overflow left only where this predicts a clean route.
set routable [check_routability -allow_congestion -congestion_iterations 100]
puts "Groute: routability [expr {$routable ? "clean" : "not clean"}]"

# Report
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -min -digits 1
report_tns -min -digits 1
source flow/report.tcl

write_db $flow_dir/7_groute.odb
write_guides $flow_dir/7_groute.guide
write_def $flow_dir/7_groute.def
