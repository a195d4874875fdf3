# Ties shared by neighbouring loads
#
# Repair leaves one tie cell on each tied pin, and most of them sit on the SRAMs' test inputs, whose
# pins stand a few microns apart. Loads of one level that lie within tie_share_distance of the
# first load of a group share the tie nearest to them, up to tie_share_loads. The shared nets are
# kept from later repairs, which would split them again. Spare ties are dont_touch and stay out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tie_share_distance * $dbu)}]

proc tie_load_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

set ties_before 0
set ties_after 0
foreach {master_name pin_name} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[tie_load_point $iterm] $iterm $inst]
      }
    }
  }
  incr ties_before [llength $ties]

  # Groups from the south-west, each around its first load
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set free [lrepeat [llength $loads] 1]
  set groups {}
  for {set first 0} {$first < [llength $loads]} {incr first} {
    if {![lindex $free $first]} {
      continue
    }
    lassign [lindex $loads $first] x0 y0
    set near {}
    for {set other $first} {$other < [llength $loads]} {incr other} {
      lassign [lindex $loads $other] x y
      if {$x - $x0 > $reach} {
        break
      }
      if {[lindex $free $other] && abs($y - $y0) <= $reach} {
        lappend near [list [expr {abs($x - $x0) + abs($y - $y0)}] $other]
      }
    }
    set members {}
    foreach candidate [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_share_loads - 1}]] {
      lappend members [lindex $candidate 1]
      lset free [lindex $candidate 1] 0
    }
    lappend groups $members
  }

  # Each group keeps the tie nearest its centre, and the others go.
  set kept {}
  foreach members $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [lindex $loads $member] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set best ""
    set best_distance ""
    foreach member $members {
      set tie [lindex $loads $member 3]
      if {[dict exists $kept [$tie getName]]} {
        continue
      }
      set box [$tie getBBox]
      set distance [expr {abs([$box xCenter] - $centre_x) + abs([$box yCenter] - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tie
        set best_distance $distance
      }
    }
    dict set kept [$best getName] 1
    set net [[$best findITerm $pin_name] getNet]
    foreach member $members {
      set iterm [lindex $loads $member 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $net setDoNotTouch 1
  }
  foreach tie $ties {
    if {[dict exists $kept [$tie getName]]} {
      continue
    }
    set net [[$tie findITerm $pin_name] getNet]
    if {[llength [$net getITerms]] != 1} {
      error "ties: [$tie getName] still drives [expr {[llength [$net getITerms]] - 1}] loads"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr ties_after [dict size $kept]
}
puts "ties: $ties_before ties shared down to $ties_after, at most $tie_share_loads loads within [format %.0f $tie_share_distance] um"
