# Dorado-OFM timing model without a drive on the clock pins
#
# The block's constraints drive every input through a BUFx4, the clock pins
# too. A model that counted that buffer into its arcs would give the top
# clock-to-output and hold figures off by the buffer's delay, about 25 ps. This
# session writes the model of one corner again from the routed database and
# the hand-off parasitics, with the same constraints but no driving cell on
# clk and pclk, for scripts/compare_models.py to hold against the hand-off
# model of that corner.

set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_MODEL)

# Read one corner, LVT and SLVT, with the bank
set suffix [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_*.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $flow_dir/9_final.odb
read_spef $handoff_dir/dorado_ofm.spef

# Leave the clock pins out of every set_driving_cell of the constraints
set clock_pins {clk pclk}
set ::drive_calls 0
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set kept {}
  foreach port $ports {
    if {[get_name $port] ni $::clock_pins} {
      lappend kept $port
    }
  }
  incr ::drive_calls
  puts [format "Check: driving cell on %d of %d inputs" [llength $kept] [llength $ports]]
  block_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
if {$::drive_calls == 0} {
  error "Check: the constraints set no driving cell, so nothing was left out"
}

write_timing_model -library_name dorado_ofm_$corner $output
puts "Check: $corner model without a drive on [join $clock_pins { and }] written to $output"
