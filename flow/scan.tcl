# Dorado-OFM scan flop swap

set flow_dir $::env(FLOW_DIR)
source flow/libraries.tcl
read_db $flow_dir/3_power.odb
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the shift enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for its scan twin
# The scan flops of the kit store the same value at QN as the plain ones, so
# only the instance changes. The reset synchronizers' flops, which have an
# asynchronous clear, have no twin and stay out of the chains.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge size flavour]} {
    lappend flops [list $inst SDF${edge}${size}_${flavour}]
  }
}
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "Scan: no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Report what is left unscanned
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
puts "Scan: $swapped flops swapped, [llength $unscanned] flops left unscanned"
foreach line $unscanned {
  puts "  $line"
}

write_db $flow_dir/4_scan.odb
write_def $flow_dir/4_scan.def
