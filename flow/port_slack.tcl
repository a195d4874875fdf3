# Setup and hold of the converter ports of a routed stage at one corner in function, on the
# sign-off's parasitics, counted from the clock pin as the SDC gives them: the worst input to its
# register and the worst register to its output, with the port registers' clock arrival.
# PORT_DB, PORT_SDC, PORT_CORNER (slow or fast) and PORT_SPEF as for flow/sram_pin_slack.tcl.
source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
set corner $::env(PORT_CORNER)
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
# Standard cells from the platform's copies, as the sign-off reads them
read_liberty $platform/lib/$cell_lib.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(PORT_DB)
set clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

set inputs [get_ports {cv_drive_valid cv_drive_index[*] cv_drive_iq[*]}]
set outputs [get_ports {cv_out_valid cv_out_index[*] cv_out_iq[*]}]
# The port registers themselves, on their offset branch: what they launch and what they capture
set input_registers [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]]
set output_registers [get_cells -of_objects [get_fanin -to $outputs -startpoints_only -flat]]
set failed 0
foreach {side selector} [list inputs [list -from $inputs] outputs [list -to $outputs] \
    "input registers" [list -from [get_pins -of_objects $input_registers -filter "name == CLK"]] \
    "output registers" [list -to [get_pins -of_objects $output_registers -filter "name == D"]]] {
  foreach check {max min} {
    set path [lindex [find_timing_paths -path_delay $check {*}$selector -sort_by_slack] 0]
    if {$path eq ""} {
      puts "ports: FAIL no $check path at the converter $side"
      set failed 1
      continue
    }
    puts [format "ports: %s %-16s %s %7.3f ns, %s to %s" $corner $side [expr {$check eq "max" ? "setup" : "hold "}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Clock pin to output port: the output stage that the latest port register's clock arrival must
# leave room for, as the worst over the outputs of the port's arrival less its register's clock
proc late_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}
set stage_worst ""
set register_arrivals {}
foreach port [get_ports {cv_out_valid cv_out_index[*] cv_out_iq[*]}] {
  set path [lindex [find_timing_paths -path_delay max -to $port] 0]
  if {$path eq ""} {
    puts "ports: FAIL no path to [get_full_name $port]"
    set failed 1
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "name == CLK"]
  set clock [late_clock_arrival $clock_pin]
  if {$clock eq ""} {
    puts "ports: FAIL no clock arrival at [get_full_name $clock_pin]"
    set failed 1
    continue
  }
  lappend register_arrivals $clock
  set stage [expr {[get_property $path arrival] - $clock}]
  if {$stage_worst eq "" || $stage > [lindex $stage_worst 0]} {
    set stage_worst [list $stage [get_full_name $port]]
  }
}
if {$stage_worst ne ""} {
  puts [format "ports: %s clock pin to output %.3f ns (%s), port registers clocked %.3f to %.3f ns" $corner \
    {*}$stage_worst [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
}
exit $failed
