# Dorado-OFM floorplan

set flow_dir $::env(FLOW_DIR)
source flow/libraries.tcl
read_db $flow_dir/1_setup.odb
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Add up the cell area with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size flavour]} {
    set master [$db findMaster SDF${edge}${size}_${flavour}]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# Size the die for the target utilization
# The core edge keeps 2.16 um from the die, and the core height is a multiple
# of 2.16 um, so that rows (0.27 um) and the banks' M4 pins (0.048 um) both
# fall on their grids at the south and north core edges.
set utilization 0.52
set aspect 1.4
set margin 2.16
set grid 2.16
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_height [expr {round(($die_height - 2 * $margin) / $grid) * $grid}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "Floorplan: derived die %.3f x %.3f um" $die_width $die_height]

# Take the frozen outline
# The RTL freeze fixed the die that this derivation gave for the netlist of
# that time, and later netlists keep it.
set die_width 399.168
set die_height 285.120
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f" \
  $die_width $die_height $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Sensor keep-out
# The monitor's 20 um square is centred 40% of the die width from the west
# edge on the horizontal centre line. Placement and M1 to M4, rails included,
# are blocked over it and its 4 um halo.
set sensor_x [expr {0.4 * $die_width}]
set sensor_y [expr {0.5 * $die_height}]
set keepout_half [expr {20 / 2.0 + 4}]
set keepout [lmap value [list \
  [expr {$sensor_x - $keepout_half}] [expr {$sensor_y - $keepout_half}] \
  [expr {$sensor_x + $keepout_half}] [expr {$sensor_y + $keepout_half}]] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$keepout
}

# Split the rows that cross the keep-out
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set site_dbu [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {($keepout_x0 - $row_x) / $site_dbu}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_dbu
  set east_x [expr {$row_x + int(ceil(double($keepout_x1 - $row_x) / $site_dbu)) * $site_dbu}]
  set right_sites [expr {($row_end - $east_x) / $site_dbu}]
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $right_sites $site_dbu
}

# Banks
# Two rows of eight along the south and north core edges. Each pair is MY then
# R0, so that their pin edges face each other across a channel, and the pairs
# abut back to back. The channels share what the row leaves of the core width.
set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]]
if {[llength $banks] != 16} {
  error "Floorplan: expected 16 banks, found [llength $banks]"
}
set bank_master [$db findMaster fakeram_256x64]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set core [$block getCoreArea]
set channel_total [expr {[$core dx] - 8 * $bank_width}]
set channel [expr {$channel_total / 4}]
if {$channel < 14 * $dbu} {
  error [format "Floorplan: pin channels of %.3f um are under 14 um" [expr {double($channel) / $dbu}]]
}
puts [format "Floorplan: pin channels %.3f um" [expr {double($channel) / $dbu}]]
set row_y [list [$core yMin] [expr {[$core yMax] - $bank_height}]]
for {set index 0} {$index < 16} {incr index} {
  set pair [expr {($index % 8) / 2}]
  set x [expr {[$core xMin] + $pair * (2 * $bank_width + $channel)}]
  set orient MY
  if {$index % 2} {
    set x [expr {$x + $bank_width + $channel + ($pair == 3 ? $channel_total - 4 * $channel : 0)}]
    set orient R0
  }
  set y [lindex $row_y [expr {$index / 8}]]
  place_macro -macro_name [lindex $banks $index] -exact -orientation $orient \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Check the banks
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "Floorplan: bank $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "Floorplan: bank $name has orientation [$inst getOrient]"
  }
  foreach other $banks {
    if {$other eq $name} continue
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Floorplan: banks $name and $other overlap"
    }
  }
  $inst setPlacementStatus FIRM
}

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# Pins
# Ingress on the west edge, the shim on the east edge, and the APB, scan,
# clocks and resets on the south edge, with clk at its centre.
set west_pins [lmap port [get_ports {rx_*}] {get_full_name $port}]
set east_pins [lmap port [get_ports {tx_*}] {get_full_name $port}]
set south_pins [lmap port [get_ports {apb_* pclk presetn rst_n scan_en scan_mode}] {get_full_name $port}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Spread the chain ends along the south edge in chain order, each input beside
# its output, so that the stitching can give each chain the strip above them.
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {($chain + 0.5) * $die_width / 16}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}
set_io_pin_constraint -region left:* -pin_names $west_pins
set_io_pin_constraint -region right:* -pin_names $east_pins
set_io_pin_constraint -region bottom:* -pin_names $south_pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
