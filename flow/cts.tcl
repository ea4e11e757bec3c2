# Dorado-OFM clock tree

set flow_dir $::env(FLOW_DIR)
set fast_corner 1
source flow/libraries.tcl
read_db $flow_dir/5_place.odb
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the banks off the clock net
# The tree builder would give the banks a macro tree of their own, clocked
# apart from the flops that talk to them. Each bank joins the nearest leaf of
# the register tree once that is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set clock_pin [$inst findITerm clk]
  lappend banks $clock_pin
  puts "Clock tree: [$inst getName] taken off [[$clock_pin getNet] getName]"
  $clock_pin disconnect
}
if {[llength $banks] != 16} {
  error "Clock tree: [llength $banks] banks found"
}

# Build the tree on M5 wires
# The kit's default clock wire is far more resistive than M5, which carries the tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Give each bank a buffer of its own at leaf depth
# The buffer sits at the bank's clock pin and is fed from the branch net that
# feeds the nearest leaf buffer, so the bank is clocked one buffer below that
# branch like the registers around it, without a long leaf wire.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend nets $output
    foreach sink [$output getITerms] {
      if {[$sink isInputSignal] && ![string match BUF* [[[$sink getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
}
puts "Clock tree: [llength $leaves] leaf buffers on clk"
if {![llength $leaves]} {
  error "Clock tree: no leaf buffer of clk found"
}
set bank_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach clock_pin $banks {
  set bank [$clock_pin getInst]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set branch [[$nearest findITerm A] getNet]
  regexp {u_bank_([0-9]+)} [$bank getName] -> index
  set buffer [odb::dbInst_create $block $bank_buffer "clkbuf_bank_$index"]
  set bank_net [odb::dbNet_create $block "clknet_bank_$index"]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $bank_net
  $clock_pin connect $bank_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s from %s, nearest leaf %.1f um away" [$bank getName] [$branch getName] [expr {double($nearest_distance) / $dbu}]]
}
global_connect
detailed_placement

# Read the constraints again
# Port budgets count from the mean clock arrival, which the tree now sets.
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_clock_nets
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -min -digits 1
report_tns -min -digits 1
source flow/report.tcl

write_db $flow_dir/6_cts.odb
write_def $flow_dir/6_cts.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $flow_dir/6_cts.v
