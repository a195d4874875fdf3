# Slack of the metal revision's new paths at one corner in one mode, in a session of its own as
# the sign-off times them, on the sign-off's parasitics. SLACK_DB is the database, SLACK_CORNER
# slow or fast, SLACK_SDC the mode's constraints and SLACK_SPEF the corner's parasitics.
source flow/settings.tcl
set corner $::env(SLACK_CORNER)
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
read_db $::env(SLACK_DB)
set clock_tree_built 1
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)
set mode [file rootname [file tail $::env(SLACK_SDC)]]

# Every path through a net of the round, by endpoint
set nets [get_nets missed_*]
if {[llength $nets] < 20} {
  error "new paths: only [llength $nets] nets of the round"
}
foreach side {max min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $side -through $nets -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "new paths: no $kind path through the round's nets"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts [format "new paths: %s %s %s %7.3f ns  %s -> %s" $mode $corner $kind $slack $startpoint $endpoint]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "new paths: %s %s worst %s of %d endpoints %.3f ns, worst of the design %.3f ns" $mode $corner $kind \
    [llength $paths] $worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
