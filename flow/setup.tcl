# Dorado-OFM setup

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

# Read the technology, cells and bank
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $flow_dir/fakeram_256x64.lef
source flow/libraries.tcl

# Read the netlist
read_verilog $::env(SYNTH_NETLIST)
link_design dorado_ofm
source flow/timing.tcl

# Reset bypass gates
# The gates that take the raw resets and the synchronizers' outputs stay as
# synthesis built them. Where the repairs rebuilt them into the logic behind,
# the raw resets reached the data inputs of 9,555 registers past the
# synchronizers with scan_mode held at 0.
set bypass_gates {}
foreach term {func_reset test_reset} {
  set nets [get_nets -quiet "u_*reset*_sync.$term"]
  if {$term eq "func_reset" && [llength $nets] != 4 || [llength $nets] == 0} {
    error "Setup: [llength $nets] nets of the reset synchronizers' $term"
  }
  foreach net $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "Setup: [get_full_name $net] has no single driver"
    }
    lappend bypass_gates [get_cells -of_objects $driver]
  }
}
set_dont_touch $bypass_gates
puts "Setup: [llength $bypass_gates] reset bypass gates held"

# Report what was read
puts "Setup: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
report_design_area

write_db $flow_dir/1_setup.odb
