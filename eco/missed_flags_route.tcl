# Metal revision, second step: the changed nets routed on a copy of the edited database in which
# every other net is special wiring, so that the router cannot move it. A changed net over the
# antenna rule joins a free diode of the cluster nearest its farthest load, and is routed again.

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(MISSED_HELD)
set block [ord::get_db_block]
set round_out $::env(ECO_OUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set started [clock milliseconds]
set step_started $started
proc step_time {name} {
  set now [clock milliseconds]
  puts [format "metal: %s took %.1f s" $name [expr {($now - $::step_started) / 1000.0}]]
  set ::step_started $now
}

set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend changed $net
  }
}
puts "metal: [llength $changed] nets to route, [expr {[llength [$block getNets]] - [llength $changed]}] held"
global_route -guide_file $round_out/route.guide -verbose
step_time "global route"
detailed_route -output_drc $round_out/route_drc.rpt -verbose 1
step_time "detailed route"

proc antenna_violations {report} {
  check_antennas -report_file $report
  set channel [open $report]
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {Net:\s*(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  return [lsort -unique $names]
}
proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}
set report $round_out/antenna.rpt
set joined {}
for {set round 1} {$round <= 3} {incr round} {
  set violating [antenna_violations $report]
  puts "metal: antenna check $round, [llength $violating] nets over the rule"
  if {[llength $violating] == 0} {
    break
  }
  set mended {}
  foreach name $violating {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "metal: net $name, which the round did not change, is over the antenna rule"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [centre [$iterm getInst]]
      }
    }
    set far ""
    set far_distance -1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [centre [$iterm getInst]] x y
        set d [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]
        if {$d > $far_distance} {
          set far_distance $d
          set far [list $x $y]
        }
      }
    }
    set best ""
    foreach inst [$block getInsts] {
      if {![regexp {^spare_r\d+_c\d+_diode\d$} [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
        continue
      }
      lassign [centre $inst] x y
      set d [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best eq ""} {
      error "metal: no free diode for $name"
    }
    [$best findITerm A] connect $net
    lappend joined "$name [$best getName]"
    lappend mended $net
  }
  foreach net $mended {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -guide_file $round_out/route.guide -verbose
  detailed_route -output_drc $round_out/route_drc.rpt -verbose 1
  step_time "antenna routes $round"
}
if {[llength [antenna_violations $report]]} {
  error "metal: nets over the antenna rule after three rounds"
}
set channel [open $round_out/diodes.txt w]
foreach pair $joined {
  puts $channel $pair
}
close $channel
puts "metal: diodes joined: [expr {[llength $joined] ? [join $joined {, }] : {none}}]"
write_def $round_out/routed.def
puts [format "metal: routing %.1f s in all" [expr {([clock milliseconds] - $started) / 1000.0}]]
