# Dorado-OFM placement

set flow_dir $::env(FLOW_DIR)
source flow/libraries.tcl
read_db $flow_dir/4_scan.odb
source flow/timing.tcl

# Layers and density
set_routing_layers -signal M2-M7 -clock M4-M7
# The first global route overflowed in the west third, where the writer's
# search logic packed to the 0.65 target, so the target sits closer to the
# 50% that the cells fill on average.
set density 0.58

# Place once to stitch the chains by location
global_placement -density $density
source flow/stitch.tcl

# Place for timing and routability
global_placement -timing_driven -routability_driven -incremental -density $density

# Repair and legalize
# Repair draws on LVT alone, so that the SLVT share stays at most at the one
# that synthesis left, which is held to 32% of the cells.
set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
source flow/report.tcl

write_db $flow_dir/5_place.odb
write_def $flow_dir/5_place.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $flow_dir/5_place.v
