# Steps shared by the timing ECO rounds

source flow/settings.tcl
source flow/load.tcl
set round_out $::env(ECO_OUT)
file mkdir $round_out

# Start database, constraints at 136.5 MHz and the sign-off's parasitics at each corner
read_db $::env(ECO_START)
set free_scan_enable 1
set clock_tree_built 1
read_sdc $::env(ECO_SDC)
set lef_cut_resistance 1
source flow/rc.tcl
if {[info exists ::env(ECO_PARASITICS)]} {
  read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
} else {
  # A round's own extraction, at each corner
  read_spef -corner slow $::env(ECO_SPEF)_slow.spef
  read_spef -corner fast $::env(ECO_SPEF)_fast.spef
}
puts "eco: period [get_property [get_clocks clk_core] period] ns"
puts "eco: starts at setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

# The clock tree is frozen with its leaf nets: no repair may size, buffer or move its cells.
proc freeze_clock_tree {} {
  set block [ord::get_db_block]
  set nets 0
  set cells 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name in {clk_core hclk} || [string match clknet_* $name] || [$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      incr nets
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] setDoNotTouch 1
          incr cells
        }
      }
    }
  }
  puts "eco: clock tree frozen, $nets nets and $cells driving cells"
  if {$nets < 100} {
    error "eco: only $nets clock nets found"
  }
}

# Master, place and orientation of every instance, to tell what a round changed
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc changed_instances {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } else {
      set old [dict get $before $name]
      if {[lindex $old 0] ne [lindex $state 0]} {
        dict lappend changes resized $name
      } elseif {[lrange $old 1 end] ne [lrange $state 1 end]} {
        dict lappend changes moved $name
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Places new and resized cells with every other cell locked, then routes the nets that they
# touch again. Returns the instances changed, by kind.
proc place_and_route_changes {before} {
  global fill_cells
  set block [ord::get_db_block]
  set after [instance_snapshot]
  set changes [changed_instances $before $after]
  set movable [concat [dict get $changes added] [dict get $changes resized]]

  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status $name PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
  }

  set placed [instance_snapshot]
  set changes [changed_instances $before $placed]
  set touched_nets [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched_nets [$net getName] $net
        }
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched_nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $touched_nets] nets touched, $destroyed wires taken up"
  global_route -end_incremental
  detailed_route -output_drc $::round_out/route_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  return $changes
}

proc report_changes {changes} {
  set report [open $::round_out/touched.txt w]
  foreach kind {added removed resized moved} {
    set names [lsort [dict get $changes $kind]]
    puts "eco: [llength $names] instances $kind"
    foreach name $names {
      puts $report "$kind $name"
    }
  }
  close $report
}

# Database, views and timing of the round on its own extraction
proc close_round {} {
  global round_out design platform corner_capacitance_scale
  check_placement -verbose
  check_antennas
  write_db $round_out/$design.odb
  write_def $round_out/$design.def
  write_verilog $round_out/$design.v
  # The round's SDC is the functional mode's hand-off, which holds scan_en at 0 as
  # func.sdc does. The round itself times the shift paths too.
  set_case_analysis 0 [get_ports scan_en]
  write_sdc $round_out/$design.sdc
  unset_case_analysis [get_ports scan_en]
  source flow/parasitics.tcl
  corner_parasitics $round_out/$design
  puts "eco: ends at setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
  report_tns
  report_wns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
