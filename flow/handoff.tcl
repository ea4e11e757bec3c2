# Dorado-OFM hand-off views

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(LAYOUT_CORNER)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# Read one corner, LVT and SLVT, with the bank
# Each timing model is written in a session that holds its corner alone. With
# both corners loaded, the fast model took the slow corner's minimum period.
# The bank has one view, which stands in at both corners.
set suffix [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_*.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $flow_dir/9_final.odb

# Write the netlist, abstract and parasitics
# The kit has one set of extraction rules, so the fast session times the
# parasitics that the slow session extracted.
set spef $handoff_dir/dorado_ofm.spef
if {$corner eq "slow"} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $handoff_dir/dorado_ofm.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/dorado_ofm.lef
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Read the constraints on the extracted tree
# As in sign-off, the port budgets then count from the registers' mean clock
# arrival with the routed wires.
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc $handoff_dir/dorado_ofm.sdc
}

# Report the clock arrival that the port budgets count from
foreach clock {clk pclk} {
  puts [format "Handoff: %s corner, %s mean arrival at the registers %.1f ps" $corner $clock [mean_clock_arrival $clock]]
  set reference [lindex [at_mean_arrival $clock] end]
  puts [format "Handoff: %s corner, %s budgets count from %s, early %.1f ps, late %.1f ps" $corner $clock \
    [get_full_name $reference] [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}

# Report the worst slack of each port group
foreach {name direction ports} {
  "rx inputs" -from {rx_valid* rx_client* rx_data*}
  "tx_ready" -from tx_ready
  "tx outputs" -to {tx_valid tx_block* tx_slot_group* tx_calendar}
  "apb inputs" -from {apb_addr* apb_sel apb_enable apb_write apb_wdata*}
  "apb outputs" -to {apb_rdata* apb_ready apb_slverr apb_irq}
  "scan_in" -from scan_in*
  "scan_out" -to scan_out*
  "resets" -from {rst_n presetn}
} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths $direction [get_ports $ports] -path_delay $delay -group_path_count 1] {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts "Handoff: $corner corner, $name $check unconstrained"
    } else {
      puts [format "Handoff: %s corner, %s %s slack %.1f ps" $corner $name $check $worst]
    }
  }
}

# Report each bank's place, clock and slack
# The bank has a typical view only, so its slacks are estimates.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach bank [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]] {
  set inst [$block findInst $bank]
  lassign [$inst getLocation] x y
  set clock_pin [get_pins $bank/clk]
  set inputs [get_pins -of_objects [get_cells $bank] -filter "direction == input"]
  set read_slack [[lindex [find_timing_paths -through [get_pins $bank/rd_out*] -group_path_count 1] 0] slack]
  set input_slack [[lindex [find_timing_paths -to $inputs -group_path_count 1] 0] slack]
  set hold_slack [[lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0] slack]
  puts [format "Handoff: %s corner, bank %s at %.3f %.3f %s, clock %.1f to %.1f ps, read slack %.1f ps, input setup %.1f ps, hold %.1f ps" \
    $corner $bank [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] \
    [expr {$read_slack * 1e12}] [expr {$input_slack * 1e12}] [expr {$hold_slack * 1e12}]]
}

# Write the timing model
write_timing_model -library_name dorado_ofm_$corner $handoff_dir/dorado_ofm_$corner.lib
