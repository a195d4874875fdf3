# Clock tree built to targets at the slow corner, sourced by flow/cts.tcl where the settings give
# macro_lead_target. The tree builder makes the latencies asked for at pins as skew about a mean
# that it chooses itself, so each round reads the built tree and corrects the requests.

# SRAMs whose read data misses with ideal clocks take the planned lead
estimate_parasitics -placement
set lead_macros {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set pins [get_pins -of_objects $cell -filter "name == A_CLK || name == B_CLK"]
  set path [lindex [find_timing_paths -from $pins -path_delay max -scene slow -sort_by_slack] 0]
  if {$path eq ""} {
    error "tree targets: no path from [get_full_name $cell]"
  }
  set slack [get_property $path slack]
  puts [format "tree targets: %s reads with %.3f ns of slack at ideal clocks" [get_full_name $cell] $slack]
  if {$slack < $macro_lead_query_slack} {
    lappend lead_macros [get_full_name $cell]
  }
}
if {[info exists ::env(TREE_MACRO_LEAD)] && $::env(TREE_MACRO_LEAD) eq "off"} {
  puts "tree targets: macro lead left off"
  set lead_macros {}
}
puts "tree targets: macros with the lead: $lead_macros"

set requests [dict create]
foreach pin $sram_clock_pins {
  set lead $sram_clock_lead
  if {[get_full_name [$pin instance]] in $lead_macros} {
    set lead $macro_lead_target
  }
  dict set requests [get_full_name $pin] $lead
}
set port_request $port_register_lead

# The tree is read with the technology LEF's cut resistances, as after routing, and with the wire
# figures scaled to the extraction where the settings give estimate_rc_scale. It is built with the
# platform's own figures, with which the builder made a shorter tree. The database keeps the cut
# resistance last set, so the platform's is restored.
set tech [ord::get_db_tech]
set cut_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set cut_layers [$layer getName] [$layer getResistance]
  }
}
proc read_tree_as_routed {} {
  global lef_cut_resistance platform
  set lef_cut_resistance 1
  uplevel #0 {source flow/rc.tcl}
  estimate_parasitics -placement
}
proc restore_platform_rc {} {
  global lef_cut_resistance cut_layers estimate_rc_scale
  set lef_cut_resistance 0
  if {[info exists estimate_rc_scale]} {
    set scale $estimate_rc_scale
    unset estimate_rc_scale
    uplevel #0 {source flow/rc.tcl}
    set estimate_rc_scale $scale
  } else {
    uplevel #0 {source flow/rc.tcl}
  }
  set tech [ord::get_db_tech]
  dict for {name ohms} $cut_layers {
    [$tech findLayer $name] setResistance $ohms
  }
}

lassign $port_register_window window_low window_high
set converged 0
for {set round 1} {$round <= $tree_rounds} {incr round} {
  set_clock_latency [expr {-$port_request}] $port_clock_pins
  dict for {name lead} $requests {
    set_clock_latency [expr {-$lead}] [get_pins $name]
  }
  clock_tree_synthesis {*}$tree_options
  unset_clock_latency [concat $port_clock_pins $sram_clock_pins]

  read_tree_as_routed
  source flow/tree_report.tcl
  set port_arrivals [lmap pin $port_clock_pins {dict get $arrivals [get_full_name $pin]}]
  set latest [tcl::mathfunc::max {*}$port_arrivals]
  set earliest [tcl::mathfunc::min {*}$port_arrivals]
  set port_aim [expr {min($port_register_limit, $mean + $window_high) - $port_register_guard}]
  set port_error [expr {$latest - $port_aim}]
  set fits [expr {$latest <= $port_aim + $tree_tolerance && $earliest >= $mean + $window_low + $port_window_guard}]
  set macro_errors [dict create]
  foreach pin $sram_clock_pins {
    set name [get_full_name $pin]
    if {[get_full_name [$pin instance]] ni $lead_macros} {
      continue
    }
    set error [expr {$macro_lead_target - ($mean - [slow_arrival $pin])}]
    dict set macro_errors $name $error
    if {abs($error) > $macro_lead_tolerance} {
      set fits 0
    }
  }
  puts [format "tree targets: round %d, mean %.3f ns, port registers %.3f to %.3f ns (aim %.3f), port lead asked %.3f, macro errors %s" \
    $round $mean $earliest $latest $port_aim $port_request [lmap error [dict values $macro_errors] {format %.3f $error}]]
  restore_platform_rc
  if {$fits} {
    set converged 1
    break
  }
  set port_request [expr {$port_request + $port_error}]
  dict for {name error} $macro_errors {
    dict set requests $name [expr {[dict get $requests $name] + $error}]
  }
}
if {!$converged} {
  error "tree targets: the tree missed its targets after $tree_rounds rounds"
}
set lef_cut_resistance 0
source flow/rc.tcl
foreach {name lead} $requests {
  puts [format "tree targets: %s asked %.3f ns ahead" $name $lead]
}
