# Stitch the scan flops into chains by location

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Clock port of each flop, traced back through gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set iterm [$inst findITerm [expr {$master in $::clock_gate_masters ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk_core hclk}} {
      error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict set flops [$inst getName] $port
  }
}

# A flop whose output feeds only the next flop's data pin stays just ahead of it, so that a
# synchronizer's first stage is followed by its own second stage and never ends a chain.
set next {}
set has_previous {}
dict for {name port} $flops {
  set net [[[$block findInst $name] findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set load_name [[$load getInst] getName]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $flops $load_name]
      && [dict get $flops $load_name] eq $port && ![dict exists $has_previous $load_name]} {
    dict set next $name $load_name
    dict set has_previous $load_name 1
  }
}
set strings {clk_core {} hclk {}}
dict for {name port} $flops {
  if {[dict exists $has_previous $name]} {
    continue
  }
  set members [list $name]
  while {[dict exists $next [lindex $members end]]} {
    lappend members [dict get $next [lindex $members end]]
  }
  set location [[$block findInst $name] getLocation]
  dict lappend strings $port [list [lindex $location 0] [lindex $location 1] $members]
}
set strung [llength [concat {*}[lmap unit [concat {*}[dict values $strings]] {lindex $unit 2}]]]
if {$strung != [dict size $flops]} {
  error "[expr {[dict size $flops] - $strung}] flops sit in loops of single-load flops"
}

# Vertical strips from west to east, each walked north on its west half and back south on its east half
proc order_chains {units count} {
  set total [tcl::mathop::+ {*}[lmap unit $units {llength [lindex $unit 2]}]]
  set units [lsort -integer -index 0 $units]
  set chains {}
  set strip {}
  set filled 0
  set chain 0
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= ($chain + 1) * $total / double($count) && $chain < $count - 1} {
      lappend chains $strip
      set strip {}
      incr chain
    }
  }
  lappend chains $strip
  set ordered {}
  foreach strip $chains {
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    lappend ordered [concat {*}[lmap unit [concat $west $east] {lindex $unit 2}]]
  }
  return $ordered
}

set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set chains [concat [order_chains [dict get $strings clk_core] [expr {$chain_count - 1}]] \
  [order_chains [dict get $strings hclk] 1]]

# Chains over the limit are stitched all the same, and the floorplan check fails on them.
set core_flops [llength [concat {*}[lrange $chains 0 end-1]]]
if {[tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]] > $chain_limit} {
  puts "scan: chains exceed $chain_limit flops; the core needs [expr {($core_flops + $chain_limit - 1) / $chain_limit}] chains"
}

# Wiring
set index 0
foreach chain $chains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set source $in_net
  foreach name $chain {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    $scan_data connect $source
    set source [[$inst findITerm Q] getNet]
  }
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $source
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  puts "scan: chain $index of [llength $chain] flops on [dict get $flops [lindex $chain 0]]"
  incr index
}
foreach name [dict keys $flops] {
  if {[[[$block findInst $name] findITerm SCD] getNet] eq "NULL"} {
    error "scan: flop $name is left unstitched"
  }
}
