# Clock tree figures of clk_core at the slow corner

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set arrivals {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  set arrival [slow_arrival $pin]
  if {$arrival ne ""} {
    dict set arrivals [get_full_name $pin] $arrival
  }
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "tree: %d registers, mean arrival %.3f ns, earliest %.3f, latest %.3f" \
  [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Converter port registers, against the mean and their pins
set block [ord::get_db_block]
set port_points {}
foreach bterm [$block getBTerms] {
  if {[string match cv_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend port_points [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
  }
}
set offsets {}
set distances {}
foreach pin $port_clock_pins {
  set name [get_full_name $pin]
  if {[dict exists $arrivals $name]} {
    lappend offsets [expr {[dict get $arrivals $name] - $mean}]
  }
  set inst [$block findInst [get_full_name [$pin instance]]]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xCenter]]
  set y [ord::dbu_to_microns [$box yCenter]]
  lappend distances [tcl::mathfunc::min {*}[lmap {px py} $port_points {expr {abs($x - $px) + abs($y - $py)}}]]
}
puts [format "tree: converter port registers %.3f to %.3f ns from the mean, %.0f to %.0f um from the nearest converter pin" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
  [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]

# SRAM clock pins
foreach pin $sram_clock_pins {
  set arrival [slow_arrival $pin]
  if {$arrival ne ""} {
    puts [format "tree: %s at %.3f ns, %.3f from the mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
  }
}
