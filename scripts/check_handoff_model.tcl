# Dorado-OFM timing model check

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set stage_log $::env(HANDOFF_LOG)
set failures 0
puts "Check: timing model at the $corner corner"

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Read the model with its abstract and the cell that drives the ports
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/dorado_ofm.lef
set suffix [dict get {slow SS fast FF} $corner]
read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${suffix}_*.lib*]
read_liberty $handoff_dir/dorado_ofm_$corner.lib

# Wrap the model in a top with the netlist's ports
set netlist [open $handoff_dir/dorado_ofm.v]
set header ""
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {[regexp {^\s*(input|output)\s.*?(\S+);} $line -> direction name]} {
    lappend names $name
  }
  append header "$line\n"
}
close $netlist
regsub {module dorado_ofm } $header {module handoff_top } header
set connections [join [lmap name $names {format ".%s(%s)" $name $name}] ", "]
set wrapper [file join $::env(CHECK_DIR) handoff_top_$corner.v]
set file [open $wrapper w]
puts $file "$header dorado_ofm u_block ($connections);\nendmodule"
close $file
read_verilog $wrapper
link_design handoff_top
puts "  info  model: [llength [get_pins u_block/*]] pins, [llength [get_ports -filter {direction == input} *]] inputs, [llength [get_ports -filter {direction == output} *]] outputs"

# Take the clock arrival that the block's port budgets count from
# The block's budgets count from a register's clock arrival, while the model
# counts from the clock pins. Each budget therefore moves by the register's
# late arrival where the far side launches and by its early arrival where the
# far side captures.
set log [read [open $stage_log]]
foreach clock {clk pclk} {
  if {![regexp "Handoff: $corner corner, $clock budgets count from (\\S+), early (\\S+) ps, late (\\S+) ps" $log -> reference early($clock) late($clock)]} {
    error "Check: no $clock reference in $stage_log"
  }
  puts [format "  info  %s budgets count from %s, early %.1f ps, late %.1f ps" $clock $reference $early($clock) $late($clock)]
}

# Clock and drive the top as the block's constraints do
# The model holds the clock tree in its arcs from the clock pins, so the
# clocks are propagated from the same buffer that drives every other input.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate the model's delays as the block derates its cells
# The model's setup and hold checks already hold the block's derates, and its
# clock-to-output delays do not.
set_timing_derate -cell_delay -early 0.95 [get_lib_cells dorado_ofm_$corner/dorado_ofm]
set_timing_derate -cell_delay -late 1.05 [get_lib_cells dorado_ofm_$corner/dorado_ofm]

# Apply the port budgets
proc budget {clock direction ports outside} {
  set ports [get_ports $ports]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$::late($clock) + $outside}] $ports
    set_input_delay -clock $clock -min $::early($clock) $ports
  } else {
    set_output_delay -clock $clock -max [expr {$outside - $::early($clock)}] $ports
    set_output_delay -clock $clock -min [expr {-$::late($clock)}] $ports
  }
}
budget clk input {rx_valid* rx_client* rx_data*} 500
budget clk input tx_ready 400
budget clk output {tx_valid tx_block* tx_slot_group* tx_calendar} 400
budget pclk input {apb_addr* apb_sel apb_enable apb_write apb_wdata*} 4000
budget pclk output {apb_rdata* apb_ready apb_slverr apb_irq} 4000

# Report a few arcs
report_dcalc -from [get_pins u_block/clk] -to [get_pins u_block/tx_valid]
report_checks -from [get_ports {rx_data[0]}] -format full_clock
report_checks -to [get_ports {apb_rdata[0]}] -format full_clock

# Compare each port group's slack with the block's own
foreach {name direction ports} {
  "rx inputs" -from {rx_valid* rx_client* rx_data*}
  "tx_ready" -from tx_ready
  "tx outputs" -to {tx_valid tx_block* tx_slot_group* tx_calendar}
  "apb inputs" -from {apb_addr* apb_sel apb_enable apb_write apb_wdata*}
  "apb outputs" -to {apb_rdata* apb_ready apb_slverr apb_irq}
} {
  foreach {check delay} {setup max hold min} {
    set model ""
    foreach path_end [find_timing_paths $direction [get_ports $ports] -path_delay $delay -group_path_count 1] {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$model eq "" || $slack < $model} {
        set model $slack
      }
    }
    if {![regexp "Handoff: $corner corner, $name $check slack (\\S+) ps" $log -> block]} {
      error "Check: no $name $check slack in $stage_log"
    }
    expect {$model ne "" && $model >= 0 && abs($model - $block) <= 20} \
      [format "%s %s slack %s ps at the budgets, %.1f ps in the block, within 20 ps" \
      $name $check [expr {$model eq "" ? "none" : [format %.1f $model]}] $block]
  }
}

if {$failures} {
  puts "Check: $failures failures"
  exit 1
}
puts "Check: timing model at the $corner corner passes"
