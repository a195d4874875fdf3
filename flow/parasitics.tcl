# Extraction of the routed design, and the timer's parasitics at each corner
#
# Wire capacitance is taken 12% higher at the slow corner and 12% lower at the fast one, as the
# sign-off's extraction reads the corners, by the capacitance unit of a copy for each. The cut
# resistances come from the technology LEF (flow/rc.tcl).

proc corner_parasitics {spef} {
  global platform corner_capacitance_scale
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef.spef
  foreach {corner scale} $corner_capacitance_scale {
    set source [open $spef.spef]
    set copy [open ${spef}_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        puts $copy "*C_UNIT [expr {$value * $scale}] $unit"
        set scaled 1
        break
      }
      puts $copy $line
    }
    if {!$scaled} {
      error "parasitics: no C_UNIT line in $spef.spef"
    }
    fcopy $source $copy
    close $source
    close $copy
    read_spef -corner $corner ${spef}_$corner.spef
  }
}
