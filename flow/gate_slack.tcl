# Slack of every clock gate's enable at one corner, in a session of its own as the sign-off times
# them, on the sign-off's parasitics: setup at the slow corner, hold at the fast corner.
# GATE_DB is the database, GATE_CORNER slow or fast, GATE_SPEF the corner's parasitics and
# GATE_PERIOD the core clock.
source flow/settings.tcl
set corner $::env(GATE_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(GATE_DB)
set clock_tree_built 1
set core_period $::env(GATE_PERIOD)
read_sdc constraints/func.sdc
read_spef $::env(GATE_SPEF)

# Worst enable of each group of gates
set side [expr {$corner eq "slow" ? "max" : "min"}]
set groups [dict create]
set count 0
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set pin [get_pins -of_objects $cell -filter "name == GATE"]
  set path [lindex [find_timing_paths -path_delay $side -to $pin] 0]
  if {$path eq ""} {
    error "gate slack: no $side path to [get_full_name $pin]"
  }
  incr count
  set name [get_full_name $cell]
  regsub {^u_engine[01]\.} $name {engine.} group
  regsub {^u_(coef_..|micro.|state_..)\.} $group {memory.} group
  regsub {\[[0-9]+\]} $group {[*]} group
  regsub {\.u_cell$} $group {} group
  set slack [get_property $path slack]
  if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
    dict set groups $group [list $slack $name]
  }
}
if {$count == 0} {
  error "gate slack: no clock gates"
}
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] slack name
  puts [format "gate slack: %s %-40s %7.3f ns  %s" $corner $group $slack $name]
}
set worst [tcl::mathfunc::min {*}[lmap {group value} $groups {lindex $value 0}]]
puts [format "gate slack: %s worst of %d gates %.3f ns" $corner $count $worst]
