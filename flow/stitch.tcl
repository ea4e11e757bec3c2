# Dorado-OFM scan chain stitching

set block [ord::get_db_block]
set chain_count 16
set pclk_chain 15

# Sort the scan flops by clock
set pclk_flops {}
foreach cell [all_registers -clock pclk -cells] {
  dict set pclk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set clk_flops {}
foreach cell [all_registers -clock clk -cells] {
  dict set clk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set chains [lrepeat $chain_count {}]
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set in_pclk [dict exists $pclk_flops $name]
  set in_clk [dict exists $clk_flops $name]
  if {$in_pclk == $in_clk} {
    error "Stitch: $name is clocked by [expr {$in_pclk ? "both clocks" : "no clock"}]"
  }
  lassign [$inst getLocation] x y
  if {$in_pclk} {
    lset chains $pclk_chain [concat [lindex $chains $pclk_chain] [list [list $inst $x $y]]]
  } else {
    lappend core_flops [list $inst $x $y]
  }
}

# Give each core chain a strip of the die
# The strips go from west to east in the order of their scan_in pins along the
# south edge. Each chain climbs the west half of its strip and comes back
# down the east half, so that it starts and ends near the south edge.
proc serpentine {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set rising [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set falling [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  return [concat $rising $falling]
}
set core_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  if {$index == $pclk_chain} continue
  set port_x [lindex [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] 1]
  lappend core_chains [list $index $port_x]
}
set core_chains [lsort -integer -index 1 $core_chains]
set core_flops [lsort -integer -index 1 $core_flops]
set strip_count [llength $core_chains]
set flop_count [llength $core_flops]
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr {$strip * $flop_count / $strip_count}]
  set last [expr {($strip + 1) * $flop_count / $strip_count - 1}]
  lset chains [lindex $core_chains $strip 0] [serpentine [lrange $core_flops $first $last]]
}
lset chains $pclk_chain [serpentine [lindex $chains $pclk_chain]]

# Keep synchronizer first stages off the chain ends
# A flop whose data cone reaches a register of the other clock is a first
# stage or takes qualified data. Ending a chain there would put the port on an
# unsynchronized crossing, so such a flop trades places with the one before it.
# The cone is followed through logic of any kind, since a synchronizer's first
# stage takes its input through the synchronous reset gate.
proc first_stage {inst in_pclk} {
  global pclk_flops clk_flops
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        set name [$source getName]
        if {[dict exists $pclk_flops $name] || [dict exists $clk_flops $name]} {
          if {[dict exists $pclk_flops $name] != $in_pclk} {
            return 1
          }
          continue
        }
        if {[[$source getMaster] isBlock]} continue
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set last [expr {[llength $chain] - 1}]
  set position $last
  while {$position >= 0 && [first_stage [lindex $chain $position 0] [expr {$index == $pclk_chain}]]} {
    incr position -1
  }
  if {$position < 0} {
    error "Stitch: chain $index has no flop that may end it"
  }
  if {$position != $last} {
    set ending [lindex $chain $position]
    set chain [concat [lreplace $chain $position $position] [list $ending]]
    puts "Stitch: chain $index ends on [[lindex $ending 0] getName] instead of a synchronizer's first stage"
  }
  lset chains $index $chain
}

# Connect the chains
set tie_drivers {}
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  if {![llength $chain]} {
    error "Stitch: chain $index is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Move scan_out from its tie onto the last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      lappend tie_drivers [$iterm getInst]
      $iterm disconnect
    }
    odb::dbNet_destroy $tie_net
  }
  $scan_out connect $previous
  puts "Stitch: chain $index on [expr {$index == $pclk_chain ? "pclk" : "clk"}], [llength $chain] flops"
}

# Remove the buffers and tie cells that drove scan_out
while {[llength $tie_drivers]} {
  set inst [lindex $tie_drivers 0]
  set tie_drivers [lrange $tie_drivers 1 end]
  if {[lsearch -exact $tie_drivers $inst] >= 0} continue
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set used 1
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {$used} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_drivers [$iterm getInst]
      }
    }
  }
}
