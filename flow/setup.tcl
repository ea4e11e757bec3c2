# Dorado-OFM setup

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

# Read the technology, cells and bank
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
source flow/libraries.tcl

# Read the netlist
read_verilog $::env(SYNTH_NETLIST)
link_design dorado_ofm
source flow/timing.tcl

# Report what was read
puts "Setup: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
report_design_area

write_db $flow_dir/1_setup.odb
