# Spare-cell clusters on a grid over the field and the channels, placed FIXED before stitching
#
# The gates, ties, diodes and tie nets are dont_touch. The flops are not, because the tree builder
# stops at a dont_touch flop, and their chain nets stay free for shift-mode hold repair.
# $out/spares.tsv records each spare's cluster, node, master and place.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Masters by kind, and the rows of a cluster from its lower edge
set spare_master_of [dict create]
foreach {kind master} $spare_kinds {
  dict set spare_master_of $kind $master
}

# Site and rows
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site [$row getSite]
  lappend rows [list [lindex $origin 1] [lindex $origin 0] \
    [expr {[lindex $origin 0] + [$row getSiteCount] * [$site getWidth]}] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Rows by y, with their x spans (a cut row has several pieces)
set row_spans [dict create]
set row_orient [dict create]
foreach row $rows {
  lassign $row y x0 x1 orient
  dict lappend row_spans $y [list $x0 $x1]
  dict set row_orient $y $orient
}
set row_ys [lsort -integer [dict keys $row_spans]]

# Obstacles: macros and hard placement blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Width of each cluster row in sites
set cluster_rows {}
foreach kinds $spare_rows {
  set width 0
  foreach kind $kinds {
    set master [$db findMaster [dict get $spare_master_of [regsub {\d+$} $kind ""]]]
    if {$master eq "NULL"} {
      error "spares: no master for $kind"
    }
    incr width [$master getWidth]
  }
  lappend cluster_rows [list $width $kinds]
}
set cluster_width [tcl::mathfunc::max {*}[lmap row $cluster_rows {lindex $row 0}]]
set cluster_rows_count [llength $cluster_rows]

# A footprint from (x, row index) fits where each of its rows spans it and no obstacle touches it.
proc spare_fits {x index} {
  global row_ys row_spans obstacles cluster_width cluster_rows_count row_height
  if {$index < 0 || $index + $cluster_rows_count > [llength $row_ys]} {
    return 0
  }
  set x1 [expr {$x + $cluster_width}]
  for {set k 0} {$k < $cluster_rows_count} {incr k} {
    set y [lindex $row_ys [expr {$index + $k}]]
    if {$k > 0 && $y != [lindex $row_ys [expr {$index + $k - 1}]] + $row_height} {
      return 0
    }
    set inside 0
    foreach span [dict get $row_spans $y] {
      if {$x >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  set y0 [lindex $row_ys $index]
  set y1 [expr {$y0 + $cluster_rows_count * $row_height}]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Nodes of the grid over the core
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set shift_limit [expr {round($spare_shift_limit * $dbu)}]
lassign $spare_origin origin_x origin_y
set node_xs {}
for {set x [expr {round($origin_x * $dbu)}]} {$x < [$core xMax]} {incr x $pitch} {
  lappend node_xs $x
}
set node_ys {}
for {set y [expr {round($origin_y * $dbu)}]} {$y < [$core yMax]} {incr y $pitch} {
  lappend node_ys $y
}

# Core reset: the root of the RESET_B nets of the clk_core flops, through the buffers and
# inverter pairs that placement built, as the net that most of them come from
proc spare_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net [expr {$inversions % 2}]]
}
set reset_roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  if {$clock eq "NULL" || $reset eq "NULL" || [$clock getName] ne "clk_core"} {
    continue
  }
  lassign [spare_root $reset] root inverted
  if {!$inverted} {
    dict incr reset_roots [$root getName]
  }
}
# The core reset is the root that the core's reset synchronizer drives, through the test-mode
# bypass; the others are ties and the reset port itself.
proc spare_from_synchronizer {name} {
  set net [[ord::get_db_block] findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      set in_net [$input getNet]
      if {[$input isInputSignal] && $in_net ne "NULL" && [string match {*u_core_reset_sync.released*} [$in_net getName]]} {
        return 1
      }
    }
  }
  return 0
}
set core_reset ""
set most 0
dict for {name count} $reset_roots {
  if {[spare_from_synchronizer $name]} {
    if {$core_reset ne ""} {
      error "spares: two core reset roots, $core_reset and $name"
    }
    set core_reset $name
    set most $count
  }
}
if {$core_reset eq ""} {
  error "spares: no core reset root found (roots: $reset_roots)"
}
puts "spares: core reset root $core_reset, reset of $most clk_core flops"
set clock_net [$block findNet clk_core]
set scan_enable [[$block findBTerm scan_en] getNet]
set core_reset_net [$block findNet $core_reset]

# Clusters
set record [open $out/spares.tsv w]
puts $record "cluster\tnode_x\tnode_y\tinstance\tmaster\tx\ty\torient"
set clusters 0
set left_out {}
set row_index 0
foreach node_y $node_ys {
  incr row_index
  set column_index 0
  foreach node_x $node_xs {
    incr column_index
    set name [format "spare_r%02d_c%02d" $row_index $column_index]
    # The place nearest the node, its centre on the node where it fits
    set want_x [expr {$node_x - $cluster_width / 2}]
    set want_y [expr {$node_y - $cluster_rows_count * $row_height / 2}]
    set best ""
    set best_cost ""
    for {set index 0} {$index < [llength $row_ys]} {incr index} {
      set dy [expr {abs([lindex $row_ys $index] - $want_y)}]
      if {$dy > $shift_limit} {
        continue
      }
      set base [expr {[$core xMin] + (($want_x - [$core xMin]) / $site_width) * $site_width}]
      for {set step 0} {$step * $site_width <= $shift_limit} {incr step} {
        foreach x [list [expr {$base + $step * $site_width}] [expr {$base - $step * $site_width}]] {
          set cost [expr {abs($x - $want_x) + $dy}]
          if {$best_cost ne "" && $cost >= $best_cost} {
            continue
          }
          if {[spare_fits $x $index]} {
            set best [list $x $index]
            set best_cost $cost
          }
        }
      }
    }
    if {$best eq ""} {
      # Outside the field (inside a macro, a halo or a corridor): no cluster
      lappend left_out $name
      continue
    }
    lassign $best x index
    incr clusters

    # Tie nets first, then the cells row by row
    set nets [dict create]
    foreach {tie_kind loads} $spare_ties {
      dict set nets $tie_kind [odb::dbNet_create $block ${name}_${tie_kind}_net]
    }
    for {set k 0} {$k < $cluster_rows_count} {incr k} {
      set y [lindex $row_ys [expr {$index + $k}]]
      set orient [dict get $row_orient $y]
      set cell_x $x
      foreach kind [lindex $cluster_rows $k 1] {
        set master [$db findMaster [dict get $spare_master_of [regsub {\d+$} $kind ""]]]
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient $orient
        $inst setLocation $cell_x $y
        $inst setPlacementStatus FIRM
        puts $record [join [list $name [expr {$node_x / double($dbu)}] [expr {$node_y / double($dbu)}] \
          ${name}_$kind [$master getName] [expr {$cell_x / double($dbu)}] [expr {$y / double($dbu)}] $orient] "\t"]
        incr cell_x [$master getWidth]
      }
    }
    foreach {tie_kind loads} $spare_ties {
      set net [dict get $nets $tie_kind]
      set tie [$block findInst ${name}_$tie_kind]
      [$tie findITerm [dict get $spare_tie_pins [[$tie getMaster] getName]]] connect $net
      foreach load $loads {
        lassign [split $load /] kind pin
        set iterm [[$block findInst ${name}_$kind] findITerm $pin]
        if {$iterm eq "NULL"} {
          error "spares: no pin $load"
        }
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
    foreach kind [concat {*}$spare_rows] {
      set inst [$block findInst ${name}_$kind]
      if {[string match flop* $kind]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm RESET_B] connect $core_reset_net
        # Q gets a net of its own, which the chain's next flop joins.
        [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_${kind}_q]
      } else {
        $inst setDoNotTouch 1
      }
    }
  }
}
close $record
global_connect
puts "spares: $clusters clusters on a [format %.1f $spare_pitch] um grid of [llength $node_xs] x [llength $node_ys] nodes, [llength $left_out] nodes outside the field"
