# Parasitics for estimates and extraction: the platform's wire resistance and capacitance per
# layer, and from routing on, the cut resistances of the technology LEF. The platform sets each
# cut to a tenth of the LEF's figure (2 ohms for Via1 to Via4 against 20), which made the flow
# read the clock tree about 0.12 ns faster at the slow corner than the sign-off's extraction, which
# takes the LEF's. The tree builder keeps the platform's figures: with the LEF's it built a tree
# whose mean insertion read 1.99 ns at the slow corner against 1.74 ns.
# The figures are read from the LEF itself, since a database keeps whatever a stage set last.
source $platform/setRC.tcl

# A layout with estimate_rc_scale set scales the platform's wire figures to what the sign-off's
# extraction gives on its own routed wires.
if {[info exists estimate_rc_scale]} {
  set setrc [open $platform/setRC.tcl]
  set setrc_text [read $setrc]
  close $setrc
  set scaled 0
  foreach line [split $setrc_text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
      set_layer_rc -layer $layer -resistance [expr {$ohms * [dict get $estimate_rc_scale resistance]}] \
        -capacitance [expr {$farads * [dict get $estimate_rc_scale capacitance]}]
      incr scaled
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
      set_wire_rc $kind -resistance [expr {$ohms * [dict get $estimate_rc_scale resistance]}] \
        -capacitance [expr {$farads * [dict get $estimate_rc_scale capacitance]}]
      incr scaled
    }
  }
  if {$scaled < 7} {
    error "rc: found $scaled wire figures to scale in the platform's setRC.tcl, expected 7"
  }
}

if {![info exists lef_cut_resistance] || !$lef_cut_resistance} {
  return
}
set cut_resistance {}
set lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set type ""
foreach line [split [read $lef] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^TYPE\s+(\S+)} $line -> kind]} {
    set type $kind
  } elseif {$type eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_resistance $layer $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set type ""
  }
}
close $lef
if {![dict size $cut_resistance]} {
  error "rc: no cut resistance found in the technology LEF"
}
set tech [ord::get_db_tech]
dict for {name ohms} $cut_resistance {
  [$tech findLayer $name] setResistance $ohms
  # set_layer_rc takes kilohms
  set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
}
puts "rc: cut resistances from the technology LEF: $cut_resistance"
