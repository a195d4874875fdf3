# Tree check at the ECO's clock on a placed stage: converter outputs and engine paths at 7.326 ns,
# and the converter port registers against the mean arrival. CHECK_STAGE names the checkpoint.
source flow/settings.tcl
source flow/load.tcl
# A routed layout is timed on the sign-off's parasitics of its last whole run where
# CHECK_PARASITICS names their folder, and otherwise on the final stage's own extraction.
if {$::env(CHECK_STAGE) eq "final"} {
  read_db $out/final/$design.odb
} else {
  read_db $out/$::env(CHECK_STAGE).odb
}
# A layout whose tree stage reads the tree with the LEF's cut resistances is checked the same way.
set lef_cut_resistance [expr {$::env(CHECK_STAGE) eq "final" || ([info exists tree_read_lef_cuts] && $tree_read_lef_cuts)}]
source flow/rc.tcl
set clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $eco_sdc}]
if {$::env(CHECK_STAGE) eq "final"} {
  if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""} {
    read_spef -corner slow $::env(CHECK_PARASITICS)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(CHECK_PARASITICS)/fast_1p32V_m40C.spef
  } else {
    read_spef -corner slow $out/final/${design}_slow.spef
    read_spef -corner fast $out/final/${design}_fast.spef
  }
  # Standard cells as the sign-off reads them (flow/final.tcl)
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
} else {
  estimate_parasitics -placement
}

# Registers at the converter ports and SRAM clock pins, as the tree step finds them
set converter_inputs [get_ports {cv_drive_valid cv_drive_index[*] cv_drive_iq[*]}]
set converter_outputs [get_ports {cv_out_valid cv_out_index[*] cv_out_iq[*]}]
set port_cells [get_cells -of_objects [get_fanout -from $converter_inputs -endpoints_only -flat]]
set port_cells [concat $port_cells [get_cells -of_objects [get_fanin -to $converter_outputs -startpoints_only -flat]]]
set port_clock_pins [get_pins -of_objects $port_cells -filter "name == CLK"]
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK || name == B_CLK"]
source flow/tree_report.tcl

# Worst setup at the slow corner
proc worst_setup {args} {
  set path [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    error "tree check: no path for $args"
  }
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
set results [dict create]
dict set results converter_outputs [worst_setup -to $converter_outputs]
# Engines by instance, {label instance ...}; the derivative has one
if {![info exists tree_check_engines]} {
  set tree_check_engines {engine0 u_engine0 engine1 u_engine1}
}
foreach {label instance} $tree_check_engines {
  dict set results $label [worst_setup -to [get_pins $instance.*/D]]
}
dict set results state_write [worst_setup -to [get_pins u_state_*.write_data_pin*/D]]
dict set results all [worst_setup]
dict for {name result} $results {
  puts [format "tree check: %s worst setup %.3f ns (%s)" $name {*}$result]
}

# Verdict
# Right after the tree, the output paths still have their first port buffers, so the tree is
# judged by the port registers' latest arrival against the limit that the measured clock to
# output and port buffer leave. Once the placement is repaired, the outputs' setup decides, and
# the routed base is held to both.
set failed 0
set port_arrivals [lmap pin $port_clock_pins {slow_arrival $pin}]
set latest [tcl::mathfunc::max {*}$port_arrivals]
puts [format "tree check: converter port registers latest at %.3f ns, limit %.2f ns" $latest $port_register_limit]
if {$::env(CHECK_STAGE) in {tree final} && $latest > $port_register_limit} {
  puts "tree check: FAIL converter port registers are too late"
  set failed 1
}
if {$::env(CHECK_STAGE) ne "tree" && [lindex [dict get $results converter_outputs] 0] < 0} {
  puts "tree check: FAIL converter outputs miss setup"
  set failed 1
}
# The port registers lie within the sign-off's window of 0.5 ns round the mean, or, on a listed
# offset branch, within the lead that the settings give it (port_register_window, from the mean).
if {![info exists port_register_window]} {
  set port_register_window {-0.5 0.5}
}
lassign $port_register_window window_low window_high
foreach offset $offsets {
  if {$offset < $window_low || $offset > $window_high} {
    puts [format "tree check: FAIL a converter port register lies %.3f ns from the mean, outside %.2f to %.2f ns" \
      $offset $window_low $window_high]
    set failed 1
  }
}
# Macros clocked ahead of the mean, at the slow corner, with their arrivals at the fast corner and
# the hold of the registers that capture their read data
if {[info exists macro_lead_cells]} {
  proc fast_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return ""
    }
    expr {($early + $late) / 2.0}
  }
  set fast_values {}
  foreach name [dict keys $arrivals] {
    lappend fast_values [fast_arrival [get_pins $name]]
  }
  set fast_mean [expr {[tcl::mathop::+ {*}$fast_values] / [llength $fast_values]}]
  puts [format "tree check: mean arrival %.3f ns at the slow corner, %.3f ns at the fast" $mean $fast_mean]
  set fast_ports [lmap pin $port_clock_pins {fast_arrival $pin}]
  puts [format "tree check: converter port registers %.3f to %.3f ns at the fast corner" \
    [tcl::mathfunc::min {*}$fast_ports] [tcl::mathfunc::max {*}$fast_ports]]
  lassign $macro_lead_window lead_low lead_high
  foreach cell $macro_lead_cells {
    set pins [get_pins $cell/A_CLK]
    if {[llength $pins] != 1} {
      error "tree check: no clock pin on $cell"
    }
    set lead [expr {$mean - [slow_arrival $pins]}]
    set fast_lead [expr {$fast_mean - [fast_arrival $pins]}]
    set holds {}
    foreach scene {fast slow} {
      set path [lindex [find_timing_paths -from $pins -path_delay min -scene $scene -sort_by_slack] 0]
      if {$path eq ""} {
        error "tree check: no hold path from $cell"
      }
      lappend holds [get_property $path slack]
    }
    puts [format "tree check: %s clocked %.3f ns ahead of the mean at the slow corner, %.3f at the fast, capture hold %.3f ns fast and %.3f slow" \
      $cell $lead $fast_lead {*}$holds]
    if {$lead < $lead_low || $lead > $lead_high} {
      puts [format "tree check: FAIL %s leads the mean by %.3f ns, outside %.2f to %.2f ns" $cell $lead $lead_low $lead_high]
      set failed 1
    }
  }
}
puts [expr {$failed ? "tree check: FAIL" : "tree check: PASS"}]
if {[info exists ::env(CHECK_DETAIL)]} { report_checks -path_delay max -to [get_ports $::env(CHECK_DETAIL)] -format full_clock_expanded -digits 3 }
exit $failed
