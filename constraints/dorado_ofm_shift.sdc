# Dorado-OFM scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test controls
# Shift holds scan_mode and scan_en high. The reset synchronizers are then
# bypassed, every clock gate is open and each scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dorado_ofm_common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Scan chains and controls
# Chain 15 holds the pclk registers and chains 0 to 14 the clk registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max 4000 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core_arrival -min 0 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_output_delay {*}$core_arrival -max 4000 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$apb_arrival -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_arrival -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[15]}]

# Functional ports keep their functional budgets
set rx_ports [get_ports {rx_valid* rx_client* rx_data*}]
set_input_delay {*}$core_arrival -max 500 $rx_ports
set_input_delay {*}$core_arrival -min 0 $rx_ports
set_input_delay {*}$core_arrival -max 400 [get_ports tx_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports tx_ready]
set tx_ports [get_ports {tx_valid tx_block* tx_slot_group* tx_calendar}]
set_output_delay {*}$core_arrival -max 400 $tx_ports
set_output_delay {*}$core_arrival -min 0 $tx_ports
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr apb_irq}]
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Resets
# With the synchronizers bypassed, rst_n and presetn drive every register's
# reset directly. Bound them by half the shift period and drop the hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
