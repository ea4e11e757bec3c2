# Dorado-OFM timing setup

# Read the mode's constraints
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/dorado_ofm_func.sdc"}]
read_sdc $sdc_file

# Set wire values
# The kit gives M8 and M9 no resistance, which stops the power analysis, so
# they take the values of the extraction rules.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
