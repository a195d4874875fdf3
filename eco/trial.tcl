# Metal-only trial round on a copy of the 136.5 MHz database, with spares of two clusters

source eco/eco.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock milliseconds]
proc step_time {name} {
  set now [clock milliseconds]
  puts [format "trial: %s took %.1f s" $name [expr {($now - $::step_started) / 1000.0}]]
  set ::step_started $now
}
set step_started $started
set before [instance_snapshot]
set fill_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set fill_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}
proc slack_of {pin kind} {
  set value [get_property [get_pins $pin] slack_$kind]
  expr {$value eq "INF" || $value eq "" ? 1e9 : $value}
}

# The cluster nearest a unit's registers
proc cluster_beside {unit} {
  global block
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set unit_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_r\d+_c\d+)_flop0$} $name -> cluster]} {
      set distance [distance [centre $inst] $unit_centre]
      if {$best eq "" || $distance < $best_distance} {
        set best $cluster
        set best_distance $distance
      }
    }
  }
  puts "trial: $unit registers centre on ([microns [lindex $unit_centre 0]], [microns [lindex $unit_centre 1]]), cluster $best [microns $best_distance] um away"
  return $best
}
set west [cluster_beside u_drive]
set north [cluster_beside u_registers]
puts "trial: clusters $west and $north lie [microns [distance [centre [$block findInst ${west}_flop0]] [centre [$block findInst ${north}_flop0]]]] um apart"

proc signal_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Source of a net through buffers and inverters: a port, a clock gate, or another driver
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return "cell [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "none"
}
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Clone: a drive-staging register with reset, copied onto the west cluster's first spare flop,
# which takes the half of its loads that lie nearest the cluster
set spare_flop [$block findInst ${west}_flop0]
set spare_point [centre $spare_flop]
set spare_reset [source_of [[$spare_flop findITerm RESET_B] getNet]]
if {[source_of [[$spare_flop findITerm CLK] getNet]] ne "port clk_core"} {
  error "trial: ${west}_flop0 is not clocked from clk_core without a gate"
}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_drive.* $name] || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    continue
  }
  set reset [[$inst findITerm RESET_B] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$reset eq "NULL" || $output eq "NULL"} {
    continue
  }
  if {[source_of $reset] ne $spare_reset || [source_of [[$inst findITerm CLK] getNet]] ne "port clk_core"} {
    continue
  }
  set loads [lmap iterm [signal_loads $output] {expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm}}]
  if {[llength $loads] < 2} {
    continue
  }
  set distance [distance [centre $inst] $spare_point]
  if {$distance > 80 * $dbu} {
    continue
  }
  set margin [expr {min([slack_of "$name/D" max], [slack_of "$name/Q" max])}]
  if {$margin < 0.5} {
    continue
  }
  lappend candidates [list $distance $inst $loads]
}
if {[llength $candidates] == 0} {
  error "trial: no register with reset and two loads within 80 um of $west"
}
lassign [lindex [lsort -integer -index 0 $candidates] 0] distance original loads
set original_name [$original getName]
set loads [lsort -integer -index 0 [lmap iterm $loads {list [distance [centre [$iterm getInst]] $spare_point] $iterm}]]
set moved [lmap pair [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {lindex $pair 1}]
puts "trial: clone $original_name ([microns $distance] um from $west) onto ${west}_flop0, [llength $moved] of its [llength $loads] loads"

set data_net [[$original findITerm D] getNet]
set original_q [[$original findITerm Q] getNet]
set clone_d [$spare_flop findITerm D]
set tie_net [$clone_d getNet]
set clone_q [[$spare_flop findITerm Q] getNet]
foreach net [list $data_net $original_q $tie_net $clone_q] {
  touch $net
}
$tie_net setDoNotTouch 0
$clone_d disconnect
$clone_d connect $data_net
$tie_net setDoNotTouch 1
foreach iterm $moved {
  puts "trial: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to the clone"
  $iterm disconnect
  $iterm connect $clone_q
}
$spare_flop setDoNotTouch 0

# Buffer: a net from a driver beside the north cluster to a load about 200 um away, whose far
# load is then driven from the cluster's strong buffer
set spare_buffer [$block findInst ${north}_buf0]
set buffer_point [centre $spare_buffer]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [distance [centre [$driver getInst]] $buffer_point] > 50 * $dbu} {
    continue
  }
  foreach load [signal_loads $net] {
    if {[[[$load getInst] getMaster] isBlock] || [string match spare_* [[$load getInst] getName]]} {
      continue
    }
    set far [distance [centre [$load getInst]] $buffer_point]
    if {$far < 170 * $dbu || $far > 240 * $dbu} {
      continue
    }
    set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {[slack_of $load_pin max] < 0.5 || [slack_of $load_pin min] < 0.05} {
      continue
    }
    lappend candidates [list [expr {abs($far - 200 * $dbu)}] $net $load $far]
  }
}
if {[llength $candidates] == 0} {
  error "trial: no net from beside $north to a load about 200 um away"
}
lassign [lindex [lsort -integer -index 0 $candidates] 0] - buffered_net far_load far
set tie_pin [$spare_buffer findITerm A]
set buffer_tie [$tie_pin getNet]
set far_name "[[$far_load getInst] getName]/[[$far_load getMTerm] getName]"
puts "trial: [$buffered_net getName] drives $far_name [microns $far] um from ${north}_buf0, now through it"
set far_net [odb::dbNet_create $block trial_buffered]
foreach net [list $buffered_net $buffer_tie] {
  touch $net
}
touch $far_net
$far_load disconnect
$far_load connect $far_net
$spare_buffer setDoNotTouch 0
$buffer_tie setDoNotTouch 0
$tie_pin disconnect
$tie_pin connect $buffered_net
$buffer_tie setDoNotTouch 1
[$spare_buffer findITerm X] connect $far_net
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

# Antennas: a changed net over the rule joins its cluster's first diode, and is routed again.
set report $round_out/antenna.rpt
check_antennas -report_file $report
set channel [open $report]
set violating {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {Net:\s*(\S+)} $line -> name]} {
    lappend violating $name
  }
}
close $channel
set joined {}
dict for {name net} $touched {
  if {$name in $violating} {
    set cluster [expr {$net eq $far_net || $net eq $buffered_net ? $north : $west}]
    set diode [[$block findInst ${cluster}_diode0] findITerm A]
    if {[$diode getNet] ne "NULL"} {
      set diode [[$block findInst ${cluster}_diode1] findITerm A]
    }
    [$diode getInst] setDoNotTouch 0
    $diode connect $net
    lappend joined $name
  }
}
puts "trial: [llength $violating] nets over the antenna rule after routing"
if {[llength $joined]} {
  puts "trial: [join $joined {, }] over the antenna rule, joined to a cluster diode"
  global_route -start_incremental
  foreach name $joined {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $round_out/route_drc.rpt -verbose 1
  check_antennas -report_file $report
  step_time "antenna routes"
} else {
  puts "trial: no changed net over the antenna rule"
}

# Nothing placed may have moved, fill included.
set after [instance_snapshot]
set changes [changed_instances $before $after]
foreach kind {added removed resized moved} {
  if {[llength [dict get $changes $kind]]} {
    error "trial: instances $kind: [dict get $changes $kind]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set name [$inst getName]
    if {![dict exists $fill_before $name]
        || [dict get $fill_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      error "trial: fill cell $name changed"
    }
    dict unset fill_before $name
  }
}
if {[dict size $fill_before]} {
  error "trial: [dict size $fill_before] fill cells removed"
}
puts "trial: no cell or fill cell moved, [dict size $touched] nets changed"
close_round
set channel [open $round_out/changed_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
foreach pin [list "$original_name/D" "$original_name/Q" "${west}_flop0/D" "${west}_flop0/Q" "${north}_buf0/A" $far_name] {
  puts [format "trial: %s setup %.3f ns, hold %.3f ns" $pin [slack_of $pin max] [slack_of $pin min]]
}
step_time "views and timing"
puts [format "trial: %.1f s in all" [expr {([clock milliseconds] - $started) / 1000.0}]]
