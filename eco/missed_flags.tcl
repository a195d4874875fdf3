# Metal revision: the missed-word flags and the IDENTITY revision bit, on spare cells of the
# released 136.5 MHz database, as the plan of eco/missed_flags_plan.py connects them

source eco/eco.tcl
set block [ord::get_db_block]
set started [clock milliseconds]
set step_started $started
proc step_time {name} {
  set now [clock milliseconds]
  puts [format "metal: %s took %.1f s" $name [expr {($now - $::step_started) / 1000.0}]]
  set ::step_started $now
}
proc slack_of {pin kind} {
  set value [get_property [get_pins $pin] slack_$kind]
  expr {$value eq "INF" || $value eq "" ? 1e9 : $value}
}

set before [instance_snapshot]
set fill_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set fill_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# Spares of the plan
set used {}
set channel [open $::env(MISSED_USED)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name cluster master purpose
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "metal: spare $name ($master) is not in the database"
  }
  $inst setDoNotTouch 0
  dict set used $name $cluster
}
close $channel

# Connections: each pin leaves its old net, a tie or a base net, for the plan's net
set touched [dict create]
set created 0
set channel [open $::env(MISSED_PLAN)]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: no pin $name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match missed_* $net_name]} {
      error "metal: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      continue
    }
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
    dict set touched [$old getName] $old
  }
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep
  dict set touched [$net getName] $net
}
close $channel
puts "metal: [dict size $used] spares, $created nets created, [dict size $touched] nets changed"

# Every changed net keeps one driver and at most eight loads, and no spare input floats.
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "metal: net $name has $drivers drivers"
  }
  if {$loads > 8} {
    error "metal: net $name has $loads loads, over the fanout limit of 8"
  }
}
dict for {name cluster} $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal: $name/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
step_time edits

# Routes of the changed nets only, with every cell and fill cell in place
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
step_time "global route"
detailed_route -output_drc $round_out/route_drc.rpt -verbose 1
step_time "detailed route"

# Antennas: a changed net over the rule joins a free diode of the cluster nearest its farthest
# load, and is routed again.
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
  set mended {}
  foreach name $violating {
    if {![dict exists $touched $name]} {
      error "metal: net $name, which the round did not change, is over the antenna rule"
    }
    set net [dict get $touched $name]
    set driver ""
    set far ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [centre [$iterm getInst]]
      }
    }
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
    $best setDoNotTouch 0
    [$best findITerm A] connect $net
    dict set used [$best getName] [regsub {_diode\d$} [$best getName] ""]
    lappend joined "$name:[$best getName]"
    lappend mended $net
  }
  if {[llength $mended] == 0} {
    break
  }
  global_route -start_incremental
  foreach net $mended {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $round_out/route_drc.rpt -verbose 1
  step_time "antenna routes $round"
}
if {[llength [antenna_violations $report]]} {
  error "metal: nets over the antenna rule after three rounds"
}
puts "metal: diodes joined: [expr {[llength $joined] ? [join $joined {, }] : {none}}]"

# Nothing placed may have moved, fill included.
set after [instance_snapshot]
set changes [changed_instances $before $after]
foreach kind {added removed resized moved} {
  if {[llength [dict get $changes $kind]]} {
    error "metal: instances $kind: [dict get $changes $kind]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set name [$inst getName]
    if {![dict exists $fill_before $name]
        || [dict get $fill_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      error "metal: fill cell $name changed"
    }
    dict unset fill_before $name
  }
}
if {[dict size $fill_before]} {
  error "metal: [dict size $fill_before] fill cells removed"
}
puts "metal: no cell or fill cell moved, [dict size $touched] nets changed"

close_round
set channel [open $round_out/changed_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $round_out/used_spares.txt w]
dict for {name cluster} $used {
  puts $channel "$name\t$cluster"
}
close $channel

# The new paths: each used spare flop's data pin and each merged bit of the holding register
foreach name [lsort [dict keys $used]] {
  if {[string match *_flop* $name]} {
    puts [format "metal: new path into %s/D setup %.3f ns, hold %.3f ns" $name [slack_of $name/D max] [slack_of $name/D min]]
  }
}
foreach inst [get_cells u_loader.acknowledge_rdata*] {
  set pin [get_full_name $inst]/D
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {[string match missed_* $net]} {
    puts [format "metal: new path into %s setup %.3f ns, hold %.3f ns" $pin [slack_of $pin max] [slack_of $pin min]]
  }
}
step_time "views and timing"
puts [format "metal: %.1f s in all" [expr {([clock milliseconds] - $started) / 1000.0}]]
