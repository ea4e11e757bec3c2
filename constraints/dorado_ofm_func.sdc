# Dorado-OFM functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test controls
# Scan is off in functional mode, so the reset synchronizers stay in the path
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dorado_ofm_common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Ingress from the switch
set rx_ports [get_ports {rx_valid* rx_client* rx_data*}]
set_input_delay {*}$core_arrival -max 500 $rx_ports
set_input_delay {*}$core_arrival -min 0 $rx_ports

# FlexE shim
set_input_delay {*}$core_arrival -max 400 [get_ports tx_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports tx_ready]
set tx_ports [get_ports {tx_valid tx_block* tx_slot_group* tx_calendar}]
set_output_delay {*}$core_arrival -max 400 $tx_ports
set_output_delay {*}$core_arrival -min 0 $tx_ports

# APB
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr apb_irq}]
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Scan chains
# Chain 15 holds the pclk registers and chains 0 to 14 the clk registers. The
# chain ends carry no data in this mode but stay timed like the shim's pins.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max 400 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 400 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$apb_arrival -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_arrival -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and presetn are asynchronous and, with scan off, reach the registers
# only through the reset synchronizers. Bound them to the synchronizer flops by
# one core period and drop the hold check. Synthesis builds each bypass mux with
# a consensus term, whose arcs from the raw reset to the logic behind it case
# analysis cannot cut, so a bound from the ports alone would time those false
# paths too.
set reset_synchronizers [get_cells {u_*reset*_sync.*}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n presetn}]
