# Ten worst setup endpoints of the routed design at the slow corner in function, on the sign-off's
# parasitics, each with its group (converter outputs, SRAM read paths, engine arithmetic, others),
# and the worst endpoint of each group.
# WORST_DB is the database, WORST_SPEF the slow corner's parasitics, WORST_PERIOD the core clock.
source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
# Standard cells from the platform's copy, as the sign-off reads them (flow/final.tcl)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(WORST_DB)
set clock_tree_built 1
set core_period $::env(WORST_PERIOD)
read_sdc [expr {[info exists ::env(WORST_SDC)] ? $::env(WORST_SDC) : "constraints/func.sdc"}]
read_spef $::env(WORST_SPEF)

set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  set start_cell [get_cells -quiet -of_objects $start]
  if {[string match cv_out* $end_name]} {
    set group "converter output"
  } elseif {$start_cell ne "" && [string match RM_IHPSG13_* [get_property $start_cell ref_name]]} {
    set group "SRAM read"
  } elseif {[regexp {^u_(engine[0-9]|mechanical|combiner)\.} $end_name]} {
    set group "engine arithmetic"
  } else {
    set group "other"
  }
  lappend ends [list [get_property $path slack] $end_name [get_full_name $start] $group]
}
set rank 0
foreach end [lrange [lsort -real -index 0 $ends] 0 9] {
  lassign $end slack end_name start_name group
  puts [format "worst: %2d %7.3f %-18s %s from %s" [incr rank] $slack $group $end_name $start_name]
}
foreach group {"converter output" "SRAM read" "engine arithmetic" "other"} {
  set found [lsearch -inline -index 3 [lsort -real -index 0 $ends] $group]
  if {$found eq ""} {
    puts "worst: $group none among the [llength $ends] ends searched"
  } else {
    lassign $found slack end_name start_name
    puts [format "worst: %-18s %7.3f %s from %s" $group $slack $end_name $start_name]
  }
}
