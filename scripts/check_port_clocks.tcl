# Dorado-OFM clock arrival at the port registers

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set spread_limit 30.0
set slew_limit 60.0
set path_limit 100000

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(BANK_LEF)
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_*.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_def $::env(CHECK_DEF)

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/dorado_ofm_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)
puts "Check: port clocks of $::env(CHECK_DEF) at corner $corner"
set failures 0

# Collect the clock latency of each port register
# Inputs give the capturing register or clock gate of each path. Outputs give the
# launching register of each port's worst path, whose latency is read from a
# path into one of that register's own inputs.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk pclk}} {
    lappend inputs $port
  }
}
set latency [dict create]
set gates [dict create]
set unread {}
foreach path_end [find_timing_paths -from $inputs -group_path_count $path_limit -endpoint_path_count 1] {
  if {[$path_end is_unconstrained] || [$path_end is_path_delay]} {
    continue
  }
  set clock [get_name [$path_end target_clk]]
  set pin [get_full_name [$path_end pin]]
  set value [expr {[$path_end target_clk_delay] * 1e12}]
  if {[string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects [$path_end pin]]]]]} {
    dict set gates $clock $pin $value
  } else {
    dict set latency $clock $pin $value
  }
}

# Read the launching registers first, since a new search frees the old paths
set launches {}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count $path_limit -endpoint_path_count 1] {
  if {[$path_end is_unconstrained] || [$path_end is_path_delay] || ![$path_end is_output_delay]} {
    continue
  }
  set start [get_property $path_end startpoint]
  if {![get_property $start is_port]} {
    lappend launches [list [get_name [$path_end target_clk]] [get_cells -of_objects $start]]
  }
}
foreach launch $launches {
  lassign $launch clock cell
  set register [get_full_name $cell]
  set found 0
  foreach into [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] -group_path_count 1] {
    if {![$into is_unconstrained]} {
      dict set latency $clock "$register (launch)" [expr {[$into target_clk_delay] * 1e12}]
      set found 1
    }
  }
  if {!$found} {
    lappend unread $register
  }
}
if {[llength $unread] > 0} {
  puts "  FAIL  [llength $unread] launching registers have no timed input to read their latency from: [lrange $unread 0 4]"
  incr failures
}

# Judge each clock's spread about its mean
foreach clock {clk pclk} {
  if {![dict exists $latency $clock]} {
    puts "  FAIL  no port register found on $clock"
    incr failures
    continue
  }
  set values [dict values [dict get $latency $clock]]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set worst 0.0
  set worst_pin ""
  dict for {pin value} [dict get $latency $clock] {
    if {abs($value - $mean) > $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_pin $pin
    }
  }
  set line [format "%s: %d port registers, mean %.1f ps, farthest %.1f ps from it (%s), at most %.0f" \
    $clock $count $mean $worst $worst_pin $spread_limit]
  if {$worst <= $spread_limit} {
    puts "  ok    $line"
  } else {
    puts "  FAIL  $line"
    incr failures
  }
}

# List the clock gates that port paths end on
# Their clock pins sit upstream of the registers, so they are given but not
# judged against the registers' mean.
dict for {clock entries} $gates {
  dict for {pin value} $entries {
    puts [format "  info  %s: clock gate %s on a port path, clock latency %.1f ps" $clock $pin $value]
  }
}

# Judge the slew at every register and bank clock pin
set clock_pins [all_registers -clock_pins]
foreach bank [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  lappend clock_pins [get_pins [get_full_name $bank]/clk]
}
set worst 0.0
set worst_pin ""
set count 0
foreach pin $clock_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "clock pin slew: worst %.1f ps of %d pins (%s), at most %.0f at the typical corner" \
  $worst $count $worst_pin $slew_limit]
if {$corner ne "TT"} {
  puts "  info  $line"
} elseif {$worst <= $slew_limit} {
  puts "  ok    $line"
} else {
  puts "  FAIL  $line"
  incr failures
}

if {$failures == 0} {
  puts "Check: all passed"
} else {
  puts "Check: $failures failed"
  exit 1
}
