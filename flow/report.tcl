# Dorado-OFM stage report

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Count cells
set cell_count 0
set slvt_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set die [$block getDieArea]
puts [format "Report: %d cells, %.1f um2 of cells, SLVT share %.3f" $cell_count $cell_area [expr {double($slvt_count) / $cell_count}]]
puts [format "Report: die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
report_design_area

# Timing at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count failing endpoints by unit
set endpoint_report $::env(FLOW_DIR)/failing_endpoints.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $endpoint_report
set units {}
foreach line [split [read [open $endpoint_report]] "\n"] {
  if {[regexp {^(\S+) .* (-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} {
    if {[string match "*(output)*" $line]} {
      set unit ports
    } elseif {[string first . $endpoint] > 0} {
      set unit [lindex [split $endpoint .] 0]
    } else {
      set unit top
    }
    dict incr units $unit
  }
}
dict for {unit count} $units {
  puts "Report: $count failing endpoints in $unit"
}

# Fail on unconstrained endpoints and unclocked registers
set setup_report $::env(FLOW_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report] > 0} {
  puts [read [open $setup_report]]
  error "Report: the constraints leave endpoints or registers untimed, see $setup_report"
}
puts "Report: every endpoint is constrained"
