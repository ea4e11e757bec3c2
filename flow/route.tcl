# Dorado-OFM detailed route

set flow_dir $::env(FLOW_DIR)

# Refuse a global route that overflows
# The last congestion table of the global-route log ends in a Total line
# whose last field is the count of overflowing gcell edges. Overflow is taken
# only where the router's routability check predicted a clean detailed route.
set overflow ""
set routable ""
set log [open $flow_dir/groute.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
  regexp {^Groute: routability (clean|not clean)} $line -> routable
}
close $log
if {$overflow eq "" || $routable eq ""} {
  error "Route: no congestion total or routability line found in the global-route log"
}
if {$overflow > 0 && $routable ne "clean"} {
  error "Route: global routing left $overflow overflowing gcell edges and the routability check predicts violations"
}
puts "Route: global routing left $overflow overflowing gcell edges, routability $routable"

# Read the global route
set fast_corner 1
source flow/libraries.tcl
read_db $flow_dir/7_groute.odb
read_guides $flow_dir/7_groute.guide
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Fill the rows
# Decap cells go first, where they fit, and the rest takes fillers. They are
# placed before routing so that the router sees their shapes. Each threshold
# flavour takes its own fill beside its cells.
set fill_masters {}
foreach flavour {L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Route on M2 to M7
# M1 carries only the cells' own shapes and rails, and M8 and M9 the supply.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $flow_dir/8_route_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas
check_antennas -report_file $flow_dir/8_route_antenna.rpt

write_db $flow_dir/8_route.odb
write_def $flow_dir/8_route.def
