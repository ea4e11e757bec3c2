# Dorado-OFM placement

set flow_dir $::env(FLOW_DIR)
source flow/libraries.tcl
read_db $flow_dir/4_scan.odb
source flow/timing.tcl

# Bank registers
# Each bank's address, enable, write and read-capture flops and their clock
# gates go in a strip in front of the bank's pin edge. Left free, the placer
# pulled the read-capture flops next to the read path, 200 um from their banks,
# and the bank pins' nets crossed the bank rows on M6.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strip_width [expr {round(6.0 * $dbu)}]
set strip_gap [expr {round(1.08 * $dbu)}]
set bank_members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_frame_buffer\.g_bank\\?\[([0-9]+)\\?\]\.} $name -> bank]} {
    dict lappend bank_members $bank $inst
  } elseif {[regexp {^u_frame_buffer\.bank_address\\?\[([0-9]+)\\?\]} $name -> bit]} {
    dict lappend bank_members [expr {$bit / 8}] $inst
  } elseif {[regexp {^u_frame_buffer\.bank_(chip|write)_enable\\?\[([0-9]+)\\?\]} $name -> kind bank]} {
    dict lappend bank_members $bank $inst
  }
}
for {set bank 0} {$bank < 16} {incr bank} {
  set ram [$block findInst "u_frame_buffer.u_bank_$bank.u_ram"]
  if {$ram eq "NULL" || ![dict exists $bank_members $bank]} {
    error "Place: bank $bank or its registers not found"
  }
  set box [$ram getBBox]
  if {[$ram getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - $strip_gap}]
    set x0 [expr {$x1 - $strip_width}]
  } else {
    set x0 [expr {[$box xMax] + $strip_gap}]
    set x1 [expr {$x0 + $strip_width}]
  }
  set region [odb::dbRegion_create $block "bank_${bank}_registers"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  set group [odb::dbGroup_create $region "bank_${bank}_registers"]
  foreach inst [dict get $bank_members $bank] {
    $group addInst $inst
  }
  puts [format "Place: bank %d, %d cells in the strip at x %.2f to %.2f um" \
    $bank [llength [dict get $bank_members $bank]] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

# Layers and density
set_routing_layers -signal M2-M7 -clock M4-M7
# Global routing overflowed in a column over the write stage's drain, where
# the cells packed to the target, so the target sits close to the 50% that
# the cells fill on average. Targets of 0.58 and 0.62 left more overflow.
set density 0.54

# Place once to stitch the chains by location
global_placement -density $density
source flow/stitch.tcl

# Port buffers
# Every input and output meets a buffer of its own, which sign-off asks of a
# block's ports. buffer_ports leaves out the resets and the ports that case
# analysis holds, so these get theirs by hand, and the repairs below then
# build scan_en's tree behind its buffer.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc unbuffered_ports {block clock_ports} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {[llength $cells] > 1 || ([llength $cells] == 1 && ![string match BUF* [lindex $cells 0]])} {
      lappend ports $bterm
    }
  }
  return $ports
}
foreach bterm [unbuffered_ports $block $clock_ports] {
  if {[$bterm getIoType] ne "INPUT"} {
    error "Place: output [$bterm getName] has no buffer of its own"
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer
  puts "Place: buffer put on [$bterm getName]"
}
set unbuffered [unbuffered_ports $block $clock_ports]
if {[llength $unbuffered] > 0} {
  error "Place: [llength $unbuffered] ports have no buffer of their own"
}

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
