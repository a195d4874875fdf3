# Hand-off views of the routed block: abstract LEF and one timing model per corner

set out $::env(FLOW_OUT)
source flow/settings.tcl

# One corner a session, so a fast view never takes the slow corner's delays
set corner $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

read_db $out/final/$design.odb
set clock_tree_built 1
# The timing model leaves the drive of the inputs to the chip: with the SDC's driving cell, each
# arc from an input, the clock's included, would carry that cell's delay as well. The model is
# written from a copy of the SDC without it.
file mkdir $out/views
set source [open constraints/func.sdc]
set copy [open $out/views/model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $out/views/model_$corner.sdc
# The corner's own parasitics: the slow and fast copies carry the corner's capacitance unit
if {$corner eq "typ"} {
  read_spef $out/final/$design.spef
} else {
  read_spef $out/final/${design}_$corner.spef
}

# Views
file mkdir $out/views
write_timing_model -library_name ${design}_$corner $out/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out/views/$design.lef
  write_verilog $out/views/$design.v
  file copy -force $out/final/$design.spef $out/views/$design.spef
  file copy -force $out/final/$design.gds $out/views/$design.gds
  file copy -force constraints/func.sdc $out/views/${design}_func.sdc
  file copy -force constraints/shift.sdc $out/views/${design}_shift.sdc
}
