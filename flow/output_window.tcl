# Slack of each converter output at one corner and mode, in a session of its own as the sign-off
# times them, on the sign-off's parasitics of the routed design: setup at the slow corner in
# function, hold at the fast corner in scan shift. WINDOW_CORNER is slow or fast, WINDOW_SDC the
# mode's constraints, WINDOW_SPEF the corner's parasitics and WINDOW_PERIOD, if set, the core clock.
source flow/settings.tcl
set corner $::env(WINDOW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(FLOW_OUT)/final/$design.odb
set clock_tree_built 1
if {[info exists ::env(WINDOW_PERIOD)]} {
  set core_period $::env(WINDOW_PERIOD)
}
read_sdc $::env(WINDOW_SDC)
read_spef $::env(WINDOW_SPEF)
set side [expr {$corner eq "slow" ? "max" : "min"}]
foreach port [get_ports {cv_out_valid cv_out_index[*] cv_out_iq[*]}] {
  set path [lindex [find_timing_paths -path_delay $side -to $port] 0]
  if {$path eq ""} {
    error "window: no $side path to [get_full_name $port]"
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "output" && $cell ne "" && [get_property $cell ref_name] ne $design} {
      lappend cells [get_property $cell ref_name]
    }
  }
  puts "window: [get_full_name $port] [format %.3f [get_property $path slack]] [join $cells ,]"
}
