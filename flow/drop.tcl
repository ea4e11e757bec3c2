# Dorado-OFM static drop trial

set flow_dir $::env(FLOW_DIR)
source flow/libraries.tcl
read_db $flow_dir/6_cts.odb
source flow/timing.tcl

# Build another grid in place of the design's own
# DROP_GRID names a file of grid commands, such as the power stage's grid
# section with a strap changed.
if {[info exists ::env(DROP_GRID)] && $::env(DROP_GRID) ne ""} {
  pdngen -ripup
  pdngen -reset
  source $::env(DROP_GRID)
  pdngen
}

# Set the load
# Cells switch at the analyzer's default activity, and each bank draws the
# power that the sign-off's workload run gave the banks.
set bank_mw 6.33
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $banks] != 16} {
  error "Drop: expected 16 banks, found [llength $banks]"
}
foreach bank $banks {
  set_pdnsim_inst_power -inst [get_full_name $bank] -power [expr {$bank_mw * 1e-3}]
}
report_power

# Analyze each supply fed over its M9 pins
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $flow_dir/drop_$net.csv
}
