# Metal revision, last step: the spliced DEF read back, held to the start's cells and fill, and
# written as the round's database, views and parasitics, with the timing of the new paths

source flow/settings.tcl
source flow/load.tcl
set round_out $::env(ECO_OUT)
read_def $::env(MISSED_SPLICED)
set block [ord::get_db_block]
set free_scan_enable 1
set clock_tree_built 1
read_sdc $::env(ECO_SDC)
set lef_cut_resistance 1
source flow/rc.tcl

# Every cell and fill cell as the round found them
set channel [open $round_out/instances.tsv]
set count 0
set differ {}
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name master x y orient
  set inst [$block findInst $name]
  incr count
  if {$inst eq "NULL"} {
    lappend differ "$name removed"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} {
    lappend differ "$name changed"
  }
}
close $channel
if {[llength [$block getInsts]] != $count} {
  lappend differ "[expr {[llength [$block getInsts]] - $count}] instances added"
}
if {[llength $differ]} {
  error "metal: [llength $differ] cells differ from the start, such as [lindex $differ 0]"
}
puts "metal: all $count cells and fill cells as at the start"

# The changed nets: one driver, at most eight loads, no antenna violation
set changed {}
set channel [open $round_out/changed_nets.txt]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  lappend changed $net
}
close $channel
foreach net $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {($drivers != 1 && [llength [$net getBTerms]] == 0) || $loads > 8 || [$net getWire] eq "NULL"} {
    error "metal: net [$net getName] has $drivers drivers, $loads loads and [expr {[$net getWire] eq "NULL" ? "no" : "its"}] wire"
  }
}
check_placement -verbose
check_antennas -report_file $round_out/antenna_final.rpt
set channel [open $round_out/antenna_final.rpt]
set report [read $channel]
close $channel
if {[regexp {Net:} $report]} {
  error "metal: antenna violations in the spliced layout"
}

# Diodes that the routing step joined count as used spares.
set channel [open $round_out/diodes.txt]
set diodes [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $diodes] && [lindex $diodes 0] ne ""} {
  set channel [open $round_out/used_spares.txt a]
  foreach pair $diodes {
    set diode [lindex $pair 1]
    puts $channel "$diode\t[regsub {_diode\d$} $diode {}]"
  }
  close $channel
}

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
puts "metal: ends at setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Paths through the round's nets, worst by endpoint
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -through [get_nets missed_*] -group_path_count 200 -endpoint_path_count 1]
  foreach path $paths {
    puts [format "metal: new path %s %7.3f ns into %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
