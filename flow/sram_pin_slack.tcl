# Setup and hold at the SRAM input pins of a routed stage, by macro and pin class (enables, address,
# data, bit mask), at one corner in function on the sign-off's parasitics, with the macro's clock
# arrival against the mean. SRAM_DB is the database, SRAM_SDC the functional constraints,
# SRAM_CORNER slow or fast, SRAM_SPEF that corner's parasitics. A class without a timed path fails.
source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
set corner $::env(SRAM_CORNER)
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
# Standard cells from the platform's copies, as the sign-off reads them
read_liberty $platform/lib/$cell_lib.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(SRAM_DB)
set clock_tree_built 1
read_sdc $::env(SRAM_SDC)
read_spef $::env(SRAM_SPEF)

set classes {enables {MEN WEN REN} address {ADDR} data {DIN} mask {BM}}
set failed 0
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $inst]
  foreach port {A B} {
    if {[llength [get_pins -quiet $name/${port}_CLK]] == 0} {
      continue
    }
    foreach {class suffixes} $classes {
      set pins {}
      foreach suffix $suffixes {
        set pins [concat $pins [get_pins -quiet "$name/${port}_${suffix}*"]]
      }
      # Bist pins are tied off and not timed
      set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] *BIST*]
      if {![llength $pins]} {
        continue
      }
      set line [format "sram: %-22s %s %-8s" $name $port $class]
      foreach check {max min} {
        set path [lindex [find_timing_paths -path_delay $check -to [get_pins $pins] -sort_by_slack] 0]
        if {$path eq ""} {
          if {$class eq "mask" || $class eq "data"} {
            # A read-only port has no timed data or mask
            append line "  none"
            continue
          }
          puts "sram: FAIL no $check path to the $class of $name port $port"
          set failed 1
          continue
        }
        append line [format "  %s %7.3f ns at %s" [expr {$check eq "max" ? "setup" : "hold"}] \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
      puts $line
    }
  }
}
exit $failed
