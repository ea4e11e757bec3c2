# Dorado-OFM floorplan and scan check

set platform_dir $::env(PLATFORM_DIR)
set stage $::env(CHECK_STAGE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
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
read_def $::env(CHECK_DEF)
read_sdc constraints/dorado_ofm_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "Check: $stage design from $::env(CHECK_DEF)"

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc covers {box x0 y0 x1 y1} {
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

# Die outline
set aspect [expr {double([$die dx]) / [$die dy]}]
expect {abs($aspect - 1.4) < 0.005} [format "die aspect %.4f is 1.4" $aspect]

# Utilization at the floorplan, with every flop at its scan twin's size
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size flavour]} {
      set master [$db findMaster SDF${edge}${size}_${flavour}]
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
  expect {abs($utilization - 0.52) <= 0.02} [format "utilization %.3f is within 0.02 of 0.52" $utilization]
}

# Sensor keep-out
set half [expr {round(14.0 * $dbu)}]
set centre_x [expr {round(0.4 * [$die dx])}]
set centre_y [expr {round(0.5 * [$die dy])}]
set keepout [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout]} {
    set blocked 1
  }
}
expect $blocked [format "placement blockage over the 28 um keep-out at (%.2f, %.2f)" [microns $centre_x] [microns $centre_y]]
foreach layer_name {M1 M2 M3 M4} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers $box {*}$keepout]} {
      set blocked 1
    }
  }
  expect $blocked "$layer_name obstruction over the keep-out"
}
set crossing_rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    incr crossing_rows
  }
}
expect {$crossing_rows == 0} "no row crosses the keep-out ($crossing_rows found)"
set crossing_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M1 M2 M3 M4} && [overlaps $sbox {*}$keepout]} {
        incr crossing_wires
      }
    }
  }
}
expect {$crossing_wires == 0} "no supply wire on M1 to M4 over the keep-out ($crossing_wires found)"
set inside 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
    incr inside
  }
}
expect {$inside == 0} "no cell inside the keep-out ($inside found)"

# Pin sides
set misplaced {}
set clock_x 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[string match rx_* $name]} {
    set side west
  } elseif {[string match tx_* $name]} {
    set side east
  } else {
    set side south
  }
  set actual [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$actual ne $side} {
    lappend misplaced "$name ($actual)"
  }
  if {$name eq "clk"} {
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
expect {[llength $misplaced] == 0} "rx_* west, tx_* east, the rest south ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"
expect {abs($clock_x - [$die dx] / 2) <= 2 * $dbu} [format "clk at the south centre (%.2f of %.2f um)" [microns $clock_x] [microns [$die dx]]]

# Banks
set south {}
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
  if {[$box yMin] == [$core yMin]} {
    lappend south $entry
  } elseif {[$box yMax] == [$core yMax]} {
    lappend north $entry
  } else {
    puts "  bank [$inst getName] lies on neither core edge"
  }
}
expect {[llength $south] == 8 && [llength $north] == 8} "8 banks on the south and 8 on the north core edge ([llength $south], [llength $north])"
foreach {row_name members} [list south $south north $north] {
  set members [lsort -integer -index 0 $members]
  set pattern_ok 1
  set narrowest 1e9
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] x0 x1 orient
    if {$orient ne [expr {$index % 2 ? "R0" : "MY"}]} {
      set pattern_ok 0
    }
    if {$index > 0} {
      set gap [expr {$x0 - [lindex $members [expr {$index - 1}] 1]}]
      if {$index % 2} {
        set narrowest [expr {min($narrowest, $gap)}]
      } elseif {$gap != 0} {
        set pattern_ok 0
      }
    }
  }
  expect $pattern_ok "$row_name row alternates MY and R0 with back edges abutting"
  expect {$narrowest >= 14 * $dbu} [format "$row_name pin channels at least 14 um (narrowest %.3f)" [microns $narrowest]]
}

if {$stage in {place final}} {

  # Scan chains
  # A chain link may pass through buffers and inverters that repair added.
  proc next_scan_flop {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
      set further {}
      foreach net $frontier {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
          return end
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master_name]} {
            return $inst
          }
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend further [$output getNet]
              }
            }
          }
        }
      }
      set frontier $further
    }
    return ""
  }

  # A register of the other clock in the data cone of a flop, through logic of any kind
  proc foreign_source {inst} {
    set in_pclk [dict exists $::pclk_flops [$inst getName]]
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
          set master_name [[$source getMaster] getName]
          if {[regexp {^(SDF|DFF)} $master_name]} {
            if {[dict exists $::pclk_flops [$source getName]] != $in_pclk} {
              return [$source getName]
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
    return ""
  }

  set pclk_flops {}
  foreach cell [all_registers -clock pclk -cells] {
    dict set pclk_flops [[sta::sta_to_db_inst $cell] getName] 1
  }
  set seen {}
  for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set domains {}
    set ended 0
    set guard 0
    while {$net ne "NULL" && [incr guard] < 100000} {
      set next [next_scan_flop $net "scan_out\[$index\]"]
      if {$next eq "end"} {
        set ended 1
        break
      }
      if {$next eq ""} {
        break
      }
      lappend flops [$next getName]
      dict set domains [expr {[dict exists $pclk_flops [$next getName]] ? "pclk" : "clk"}] 1
      set next [[$next findITerm QN] getNet]
      set net $next
    }
    set expected [expr {$index == 15 ? "pclk" : "clk"}]
    if {[llength $flops]} {
      set last [$block findInst [lindex $flops end]]
      set source [foreign_source $last]
      expect {$source eq ""} "chain $index does not end on a flop that takes data from the other clock[expr {$source ne "" ? " ([$last getName] from $source)" : ""}]"
    }
    expect {$ended && [llength $flops] > 0 && [dict keys $domains] eq $expected} \
      "chain $index runs from scan_in to scan_out through [llength $flops] $expected flops ([dict keys $domains])"
    foreach name $flops {
      dict incr seen $name
    }
  }
  set scan_flops 0
  set missing 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {![dict exists $seen [$inst getName]] || [dict get $seen [$inst getName]] != 1} {
        incr missing
      }
    }
  }
  expect {$missing == 0} "each of $scan_flops scan flops is in exactly one chain ($missing not)"

  # Layers
  set place_script [read [open flow/place.tcl]]
  set signal_ok [regexp {set_routing_layers -signal M([0-9])-M([0-9])} $place_script -> low high]
  expect {$signal_ok && $low >= 1 && $high <= 7} "signals route within M1 to M7 (M$low to M$high)"
  set supply_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          dict set supply_layers [[$sbox getTechLayer] getName] 1
        }
      }
    }
  }
  set supply_layers [lsort [dict keys $supply_layers]]
  expect {"M8" in $supply_layers && "M9" in $supply_layers} "supply mesh on M8 and M9 (supply wires on $supply_layers)"
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set pin_layers [lsort [dict keys $pin_layers]]
  expect {[llength $pin_layers] > 0 && [lsort -unique [concat $pin_layers {M8 M9}]] eq {M8 M9}} "supply pins on M8 and M9 ($pin_layers)"

  # Threshold mix
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  expect {$share <= 0.32} [format "SLVT share %.3f of %d cells is at most 0.32" $share $cells]
}

if {$failures} {
  puts "Check: $failures failed"
  exit 1
}
puts "Check: all passed"
