source flow/settings.tcl
source flow/load.tcl

read_verilog $::env(NETLIST)
link_design $design
set free_scan_enable 1
read_sdc $::env(SDC)
source flow/rc.tcl
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# Outline
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_right $core_top]

# Tracks on the cells' own grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Synthesis buffers go, and placement builds the trees it needs.
remove_buffers

# Macro column
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros [$inst getName]
  }
}
proc find_macro {pattern} {
  set found [lsearch -all -inline -glob $::macros $pattern]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
proc slot_height {slot} {
  tcl::mathfunc::max {*}[lmap pattern $slot {lindex [macro_size [find_macro $pattern]] 1}]
}
proc snap {value step {direction down}} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  expr {$steps * $step}
}

# Sandwiches stand back to back, apart by their two halos, and the channels share the rest of
# the height. The top sandwich stands against the north edge, so its channel takes what the rows
# leave over and no cell is trapped behind a macro.
set row_height 3.78
set back_gap [expr {2 * $macro_halo}]
set stack 0.0
foreach sandwich $macro_column {
  lassign $sandwich below above
  set stack [expr {$stack + [slot_height $below] + [slot_height $above]}]
}
set sandwich_count [llength $macro_column]
set free [expr {$core_height - $stack - ($sandwich_count - 1) * ($back_gap + $row_height)}]
set channel [snap [expr {$free / $sandwich_count}] $row_height down]
if {$channel < $channel_height} {
  error "the column leaves channels of [format %.1f $channel] um"
}
set bottom $margin_y

# A column of fixed channels (column_channel) stands at the north end of the east edge, and the
# field below it takes the full width of the core.
if {[info exists column_channel]} {
  set channel [snap $column_channel $row_height up]
  set column_height [expr {$stack + $sandwich_count * $channel + ($sandwich_count - 1) * ($back_gap + $row_height)}]
  set bottom [expr {$margin_y + [snap [expr {$core_top - $column_height - $margin_y}] $row_height down]}]
  if {$bottom < $margin_y} {
    error "the column of [format %.1f $column_height] um overruns the core"
  }
  puts [format "floorplan: column from y %.2f, %.2f um high" $bottom [expr {$core_top - $bottom}]]
}

set placed {}
set channels {}
set mouths {}
set gaps {}
set position 0
foreach sandwich $macro_column {
  lassign $sandwich below above
  incr position
  set below_top [expr {$bottom + [slot_height $below]}]
  if {$position == $sandwich_count} {
    set above_bottom [expr {$core_top - [slot_height $above]}]
  } else {
    set above_bottom [expr {$margin_y + [snap [expr {$below_top + $channel - $margin_y}] $row_height up]}]
  }
  set lefts {}
  foreach side {below above} orientation {MX R0} y [list $bottom $above_bottom] {
    set left [expr {$core_right - $east_corridor}]
    foreach pattern [set $side] {
      set name [find_macro $pattern]
      lassign [macro_size $name] width height
      set left [expr {$left - $width}]
      place_macro -macro_name $name -location [list $left $y] -orientation $orientation -exact
      lappend placed $name
      set left [expr {$left - $macro_spacing}]
    }
    lappend lefts [expr {$left + $macro_spacing}]
  }
  lappend channels [list [tcl::mathfunc::min {*}$lefts] $below_top $core_right $above_bottom]
  lappend mouths [list [expr {[tcl::mathfunc::min {*}$lefts] - $mouth_keepout}] [expr {$below_top - $corner_keepout}] \
    [tcl::mathfunc::max {*}$lefts] [expr {$above_bottom + $corner_keepout}]]
  set top [expr {$above_bottom + [slot_height $above]}]
  set bottom [expr {$margin_y + [snap [expr {$top + $back_gap - $margin_y}] $row_height up]}]
  lappend gaps [list [expr {[lindex $lefts 1] - $macro_halo}] $top $core_right $bottom]
}
if {$top > $core_top + 1e-6} {
  error "the macro column overruns the core by [format %.2f [expr {$top - $core_top}]] um"
}
foreach channel $channels {
  puts [format "floorplan: channel %.2f um high from y %.2f" [expr {[lindex $channel 3] - [lindex $channel 1]}] [lindex $channel 1]]
}
if {[llength $placed] != [llength $macros]} {
  error "the column places [llength $placed] of [llength $macros] macros"
}
foreach name $placed {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
}

# Halos, and room for the routes out of each channel
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach name $placed {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max($margin_x, [ord::dbu_to_microns [$box xMin]] - $macro_west_halo)}]
  set y0 [expr {max($margin_y, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}]
  set x1 [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $macro_halo)}]
  set y1 [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
foreach gap [lrange $gaps 0 end-1] {
  create_blockage -region $gap
}
create_blockage -region [list [expr {$core_right - $east_corridor}] $margin_y $core_right $core_top]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {round($channel_density * 100)}]
}
# The mouth's keep-out reaches past both macros' corners.
foreach mouth $mouths {
  lassign $mouth x0 y0 x1 y1
  create_blockage -region [list $x0 [expr {max($margin_y, $y0)}] $x1 [expr {min($core_top, $y1)}]] -soft
}

# Pins
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
set middle [expr {($core_top + $margin_y) / 2.0}]
# A layout with its engine off the middle of the west edge centres the converter pins on it.
if {[info exists west_center]} {
  set middle [expr {$margin_y + $west_center}]
}
set_io_pin_constraint -pin_names [port_names $west_pins] \
  -region left:[expr {$middle - $west_span / 2}]-[expr {$middle + $west_span / 2}]
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:$margin_x-[expr {$margin_x + $north_span}]

# Core chains are stitched in strips from west to east, so each pair of scan pins sits under its
# strip. The hclk chain and the test controls take the west end.
set field_width [expr {$core_width - [tcl::mathfunc::max {*}[lmap channel $channels {expr {[lindex $channel 2] - [lindex $channel 0]}}]]}]
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set strip [expr {$field_width / $last_chain}]
for {set chain 0} {$chain < $last_chain} {incr chain} {
  set center [expr {$margin_x + ($chain + 0.5) * $strip}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region bottom:[expr {$center - $strip / 4}]-[expr {$center + $strip / 4}]
}
set_io_pin_constraint -pin_names [list test_mode scan_en "scan_in\[$last_chain\]" "scan_out\[$last_chain\]"] \
  -region bottom:$margin_x-[expr {$margin_x + $strip / 4}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 4 -min_distance_in_tracks

# Scan flops go in before the grid.
source flow/scan_swap.tcl

report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
