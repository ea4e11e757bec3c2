# Dorado-OFM power grid

set flow_dir $::env(FLOW_DIR)
source flow/libraries.tcl
read_db $flow_dir/2_floorplan.odb
source flow/timing.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 feed straps on M5 to M7, which join the supply mesh on
# M8 and M9. The mesh carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default vias between M6 and M7 stand 34 nm apart and break the V6
# spacing rule, and those between M8 and M9 break the wire rules, so both
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# The banks' supply pins run across them on M4. Each bank draws 3.5 mW or
# more from them, about ten times the cells' density, so the banks get M5
# straps at a quarter of the core pitch. At the core pitch alone the worst
# static drop sat at the banks' supply pins. Six pairs keep every strap 0.9 um
# or more from the pin edge in either orientation.
# With the M5 straps alone, the largest currents still ran down the core's M7
# straps beside the north bank row and then along M6 into the banks, so each
# bank also gets three M7 pairs at a quarter of the core's M7 pitch, joined to
# M6 below and to the M8 mesh above. They end 1.5 um and 2.7 um from the
# bank's edges.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0 -number_of_straps 6
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 1.5 -number_of_straps 3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen

# Check every supply pin
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Power: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "Power: $unconnected supply pins are not connected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/3_power.odb
write_def $flow_dir/3_power.def
