# Checks that stop the flow

set block [ord::get_db_block]
set faults {}

# Every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock > $out/unconstrained.rpt
set report [open $out/unconstrained.rpt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
  lappend faults "unconstrained endpoints or unclocked registers, listed in $out/unconstrained.rpt"
}

# Macros inside the core, on the manufacturing grid, apart and turned only R0 or MX
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "check: $fault"
  }
  error "[llength $faults] faults in the layout checks"
}
puts "check: endpoints constrained, [expr {[llength $boxes] / 5}] macros legal, supplies connected"
