# Hand-off views of the routed block: abstract LEF, one timing model per corner and SDC by mode

source flow/settings.tcl
set source_dir $::env(VIEW_SOURCE)
set views $::env(VIEW_OUT)
set period [expr {[info exists ::env(VIEW_PERIOD)] ? $::env(VIEW_PERIOD) : 7.692}]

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

read_db $source_dir/$design.odb
set clock_tree_built 1
# The timing model leaves the drive of the inputs to the chip: with the SDC's driving cell, each
# arc from an input, the clock's included, would carry that cell's delay as well. The model is
# written from a copy of the SDC without it, kept out of the views folder because it still
# sources the sign-off helper.
file mkdir $views
set source [open constraints/func.sdc]
set copy [file tempfile model_sdc model.sdc]
puts $copy "set core_period $period"
# A grade's own setup margin and crossing bound, as its SDC sets them ahead of func.sdc
if {[info exists ::env(VIEW_PRELUDE)]} {
  puts $copy $::env(VIEW_PRELUDE)
}
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $model_sdc
file delete $model_sdc
# The corner's own parasitics: the slow and fast copies carry the corner's capacitance unit
if {$corner eq "typ"} {
  read_spef $source_dir/$design.spef
} else {
  read_spef $source_dir/${design}_$corner.spef
}

# Views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $source_dir/$design.spef $views/${design}_typ.spef
  file copy -force $source_dir/${design}_slow.spef $views/${design}_slow.spef
  file copy -force $source_dir/${design}_fast.spef $views/${design}_fast.spef
  file copy -force $source_dir/$design.gds $views/$design.gds

  # SDC by mode, as the timer resolves it on the routed database: numbers, reference pins and
  # port lists only. set_mode drops the previous mode's constraints and moves the corner's scene
  # to the new one, so the shift helper measures clock arrival on this layout's parasitics.
  set shift_sdc [expr {[info exists ::env(VIEW_SHIFT_SDC)] ? $::env(VIEW_SHIFT_SDC) : "constraints/shift.sdc"}]
  foreach {mode constraints} [list func $source_dir/$design.sdc shift $shift_sdc] {
    set_mode $mode
    read_sdc $constraints
    write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
  }
}
