# Dorado-OFM synthesis

# Inputs from the make include
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(ASAP7_LIB_DIR)
set rtl_files $argv
set slvt_limit 0.32
set thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $thread_count

# Read the slow corner, LVT and SLVT, with the bank last
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Bar cells
# Every register must have a scan twin for the swap after the floorplan
# (DFFHQN to SDFH, DFFLQN to SDFL). The asynchronous-clear flop stays allowed
# for the reset synchronizers, which are not scanned.
set_dont_use {*DFFHQx4* *DFFLQx4* SDF* DHL* DLL* ICGx*DC* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
# Registers must pair by name with the RTL's, also those that are constant or
# equal from reset, and must hold the true value rather than its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Price leakage, which sets the SLVT share
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# Read the design
read_rtl -top dorado_ofm {*}$rtl_files
link_design dorado_ofm

# Keep instantiated clock gates, also those that are always enabled
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/dorado_ofm_func.sdc

# Build
synthesize -stages $out_dir/stages
report_results

# Check the SLVT share
set cells [get_cells -hierarchical *]
set slvt_count 0
foreach cell $cells {
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt_count
  }
}
set slvt_share [expr {double($slvt_count) / [llength $cells]}]
puts [format "SLVT share %.3f of %d cells" $slvt_share [llength $cells]]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT share %.3f is above %.2f" $slvt_share $slvt_limit]
}

# Write
write_netlist $out_dir/dorado_ofm.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
