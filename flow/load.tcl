# Libraries at the slow corner, and the physical views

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

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set_dont_use $dont_use_cells

set out $::env(FLOW_OUT)
