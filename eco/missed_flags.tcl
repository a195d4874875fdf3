# Metal revision, first step: the missed-word flags and the IDENTITY revision bit connected to
# spare cells of the released 136.5 MHz database, as the plan of eco/missed_flags_plan.py says

source eco/eco.tcl
set block [ord::get_db_block]
set started [clock milliseconds]
set step_started $started
proc step_time {name} {
  set now [clock milliseconds]
  puts [format "metal: %s took %.1f s" $name [expr {($now - $::step_started) / 1000.0}]]
  set ::step_started $now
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

# The changed nets lose their old wires. The router runs on a copy in which every other net is
# special wiring (eco/hold_wires.py), so that it cannot move a neighbour.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $round_out/edited.def
set channel [open $round_out/changed_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $round_out/used_spares.txt w]
dict for {name cluster} $used {
  puts $channel "$name\t$cluster"
}
close $channel

# Master, place and orientation of every cell and fill cell, for the last step to compare
set channel [open $round_out/instances.tsv w]
foreach inst [$block getInsts] {
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] "\t"]
}
close $channel
puts "metal: [dict size $touched] nets to route"
step_time "edits written"
