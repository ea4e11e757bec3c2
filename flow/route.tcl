# Dorado-OFM detailed route

set flow_dir $::env(FLOW_DIR)

# Refuse a global route that overflows
# The last congestion table of the global-route log ends in a Total line
# whose last field is the count of overflowing gcell edges.
set overflow ""
set log [open $flow_dir/groute.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
close $log
if {$overflow eq ""} {
  error "Route: no congestion total found in the global-route log"
}
if {$overflow > 0 && ![info exists ::env(ROUTE_WITH_OVERFLOW)]} {
  error "Route: global routing left $overflow overflowing gcell edges"
}
puts "Route: global routing left $overflow overflowing gcell edges"

# Read the global route
set fast_corner 1
source flow/libraries.tcl
read_db $flow_dir/7_groute.odb
read_guides $flow_dir/7_groute.guide
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Route on M2 to M7
# M1 carries only the cells' own shapes and rails, and M8 and M9 the supply.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $flow_dir/8_route_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas
check_antennas -report_file $flow_dir/8_route_antenna.rpt

write_db $flow_dir/8_route.odb
write_def $flow_dir/8_route.def
