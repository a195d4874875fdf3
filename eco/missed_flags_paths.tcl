# Arrivals at the tap candidates of the missed-word flags and at the spare flops' clocks, at both
# corners of the released 136.5 MHz database, before any spare is chosen

source eco/eco.tcl

proc arrival_range {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set early ""
  set late ""
  foreach line [split $text "\n"] {
    if {[regexp {\(clk_core \^\) [rf] ([-0-9.]+):([-0-9.]+)} $line -> low high]} {
      set early [expr {$early eq "" ? $low : min($early, $low)}]
      set late [expr {$late eq "" ? $high : max($late, $high)}]
    }
  }
  if {$early eq ""} {
    error "paths: no clk_core arrival at [get_full_name $pin] ($scene)"
  }
  list $early $late
}

set roles [open $::env(MISSED_ROLES)]
gets $roles
set out [open $::env(MISSED_ARRIVALS) w]
puts $out "pin\tslow_early\tslow_late\tfast_early\tfast_late\tkind\tsetup"
set count 0
while {[gets $roles line] >= 0} {
  lassign [split $line "\t"] role net driver
  set pin [get_pins -quiet $driver]
  if {[llength $pin] != 1} {
    error "paths: no pin $driver"
  }
  lassign [arrival_range $pin slow] slow_early slow_late
  lassign [arrival_range $pin fast] fast_early fast_late
  set setup [get_property $pin slack_max]
  puts $out [format "%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%.4f" $driver $slow_early $slow_late $fast_early $fast_late $role \
    [expr {$setup eq "INF" ? 1e9 : $setup}]]
  incr count
}
close $roles
close $out
puts "paths: $count pins timed at both corners"

# Setup slack at every input of the gate that drives each holding register bit of the read merge,
# through buffers, so that the merge can join the input with time to spare
proc output_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  error "paths: [get_full_name $inst] has no output"
}
proc driver_of_pin {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return [get_property $other instance]
    }
  }
  error "paths: no driver of [get_full_name $pin]"
}
set out [open $::env(MISSED_INPUTS) w]
puts $out "bit\tregister\tgate\tmaster\tpin\tnet\tsetup\thold"
foreach bit {0 16 17 18 19 20 21} {
  set register [get_cells "u_loader.acknowledge_rdata\[$bit\]*"]
  if {[llength $register] != 1} {
    error "paths: no holding register bit $bit"
  }
  set data [get_pins [get_full_name $register]/D]
  puts $out [format "%d\t%s\t%s\t%s\tD\t%s\t%.4f\t%.4f" $bit [get_full_name $register] [get_full_name $register] \
    [get_property $register ref_name] [get_full_name [get_nets -of_objects $data]] [get_property $data slack_max] [get_property $data slack_min]]
  set gate [driver_of_pin $data]
  while {[regexp {^sg13g2_buf_} [get_property $gate ref_name]]} {
    set gate [driver_of_pin [get_pins [get_full_name $gate]/A]]
  }
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    puts $out [format "%d\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f" $bit [get_full_name $register] [get_full_name $gate] \
      [get_property $gate ref_name] [get_property $pin lib_pin_name] [get_full_name [get_nets -of_objects $pin]] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $out
puts "paths: inputs of the holding register's data gates written"
