source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
# Wide enough to read the macro names, small enough to commit
save_image -width 600 $::env(PICTURE)
