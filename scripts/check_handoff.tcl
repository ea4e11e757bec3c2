# Dorado-OFM hand-off views check

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set failures 0
puts "Check: hand-off views in $handoff_dir"

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Read the abstract with the technology
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/dorado_ofm.lef
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set abstract [$db findMaster dorado_ofm]
set width [expr {double([$abstract getWidth]) / $dbu}]
set height [expr {double([$abstract getHeight]) / $dbu}]
puts [format "  info  abstract %.3f x %.3f um, %d pins" $width $height [llength [$abstract getMTerms]]]

# Sort the abstract's pins by edge and layer
set pin_side [dict create]
set supply_layers {}
foreach mterm [$abstract getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
        continue
      }
      set x0 [expr {double([$box xMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      if {$x0 == 0} {
        set side west
      } elseif {abs($x1 - $width) < 1e-6} {
        set side east
      } elseif {$y0 == 0} {
        set side south
      } elseif {abs($y1 - $height) < 1e-6} {
        set side north
      } else {
        set side inside
      }
      dict set pin_side $name "$side $layer"
    }
  }
}
set tally [dict create]
dict for {name place} $pin_side {
  dict incr tally $place
}
dict for {place count} $tally {
  puts "  info  $count signal pins on the [lindex $place 0] edge in [lindex $place 1]"
}
expect {![dict exists $tally "inside M4"] && ![dict exists $tally "inside M5"]} "every signal pin lies on the outline"
expect {[lsort [dict keys $supply_layers]] eq {M8 M9}} "supply pins on [lsort [dict keys $supply_layers]]"

# Check the pin sides against the floorplan's rule
set misplaced {}
dict for {name place} $pin_side {
  set side [lindex $place 0]
  if {[string match rx_* $name]} {
    set wanted west
  } elseif {[string match tx_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
}
expect {[llength $misplaced] == 0} "rx pins west, tx pins east, the rest south ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# Read the netlist with the cells
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(BANK_LEF)
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_*.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_verilog $handoff_dir/dorado_ofm.v
link_design dorado_ofm
set block [ord::get_db_block]
set ports [lmap port [get_ports *] {get_full_name $port}]
puts "  info  netlist: [llength [get_cells *]] instances, [llength $ports] ports, [llength [get_nets *]] nets"
set physical [get_cells -quiet -filter "ref_name =~ TAPCELL* || ref_name =~ FILLER* || ref_name =~ DECAP*" *]
expect {[llength $physical] == 0} "no tap, filler or decap cell in the netlist ([llength $physical])"
expect {[lsort $ports] eq [lsort [dict keys $pin_side]]} "netlist ports and abstract signal pins agree"
expect {[llength [get_cells -filter "ref_name == fakeram_256x64" *]] == 16} "16 banks in the netlist"

# Read the constraints and the parasitics
with_output_to_variable sdc_report [list read_sdc $handoff_dir/dorado_ofm.sdc]
puts -nonewline $sdc_report
set unmatched [regexp -all {WARNING STA-\d+\] \S+ '[^']*' not found} $sdc_report]
expect {$unmatched == 0} "the constraints name only objects of the netlist ($unmatched do not)"
read_spef $handoff_dir/dorado_ofm.spef

# Count the drivers without parasitics that drive a load
# Unused adder outputs are left without a net or with a net of one pin, which
# have no wire to extract.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated {}
set loaded {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  lappend unannotated $name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "  info  [llength $unannotated] drivers without parasitics, [expr {[llength $unannotated] - [llength $loaded]}] of them with no load"
expect {[llength $loaded] == 0} "the parasitics annotate every driver with a load ([llength $loaded] do not: [lrange $loaded 0 4])"

# Time the netlist at the slow corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
expect {$setup_slack >= 0} [format "setup slack %.1f ps at the slow corner" $setup_slack]
expect {$hold_slack >= 0} [format "hold slack %.1f ps at the slow corner" $hold_slack]

if {$failures} {
  puts "Check: $failures failures"
  exit 1
}
puts "Check: hand-off views pass"
