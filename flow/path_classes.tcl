# Every setup endpoint of a placed or routed stage that misses at the slow corner in function,
# each with its worst path in full, for scripts/path_classes.py to sort by class.
# CLASS_DB is the stage's database, CLASS_SDC the functional constraints, CLASS_REPORT the report,
# CLASS_SPEF (optional) the slow corner's parasitics of a routed stage; without it the placement's
# wires are estimated. CLASS_TREE=1 times a built tree.
source flow/settings.tcl
source flow/load.tcl
read_db $::env(CLASS_DB)
if {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)} {
  set clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
# CLASS_SRAM_LEAD times a placement with ideal clocks as if the SRAMs were clocked that much early.
if {[info exists ::env(CLASS_SRAM_LEAD)] && $::env(CLASS_SRAM_LEAD) > 0} {
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK || name == B_CLK"]
  set_clock_latency [expr {-$::env(CLASS_SRAM_LEAD)}] $sram_clock_pins
  puts "classes: SRAM clock pins [llength $sram_clock_pins] clocked $::env(CLASS_SRAM_LEAD) ns early"
}
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  source flow/rc.tcl
  read_spef -corner slow $::env(CLASS_SPEF)
} else {
  source flow/rc.tcl
  estimate_parasitics -placement
}
report_wns
report_tns
# CLASS_SLACK_MAX above zero lists the classes that pass by less, as well.
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0.0}]
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -format full -digits 3 > $::env(CLASS_REPORT)
puts "classes: report written"
