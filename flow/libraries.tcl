# Dorado-OFM libraries

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# Read the slow corner, LVT and SLVT, with the bank
# From the clock tree on, the fast corner is read as well, for hold repair.
# The bank has one view, which stands in at both corners.
if {[info exists fast_corner] && $fast_corner} {
  define_corners slow fast
  foreach {corner suffix} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_*.lib*]
      }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  }
} else {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib*]
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
}

# Bar cells that crowd the pins or have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4* DHL* DLL* ICGx*DC*}
