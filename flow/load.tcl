# Libraries at the slow and fast corners, and the physical views

# The platform's technology LEF, which sign-off reads too, and its macro views where it has them
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}

# Standard cells from the kit, or with platform_liberty set, from the platform's copies that the
# sign-off reads (flow/final.tcl). The released layouts were built on the kit's.
if {[info exists platform_liberty] && $platform_liberty} {
  set stdcell_liberty $platform/lib
} else {
  set stdcell_liberty $kit/sg13g2_stdcell/lib
}

# Setup binds at the slow corner and hold at both, so repairs see the fast one too.
define_corners slow fast
read_liberty -corner slow $stdcell_liberty/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell_liberty/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macro_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

set_dont_use $dont_use_cells

set out $::env(FLOW_OUT)
