source flow/settings.tcl
source flow/load.tcl
read_db $out/grid.odb
set free_scan_enable 1
read_sdc $::env(SDC)
source flow/rc.tcl
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# Timing-driven placement weights the nets of late paths and spreads registers along long late
# ways, which keeps the SRAM capture registers at the channel pins. The field is under 40% full,
# and a target density of 0.55 keeps each unit's logic close rather than spread over all of it.
# Routability-driven placement swells the cells that crowd the channel mouths, which global
# routing otherwise overflowed, so the layer adjustments of routing are set first.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

# Spare clusters stand on the first placement, ahead of the chains, which take their flops in.
source flow/spares.tcl

# Chains follow the first placement, then the placement settles around them.
source flow/scan_stitch.tcl

# Every port but the clocks meets one buffer, so that the outside sees a single known pin and
# the repairs behind it stay inside the block. buffer_ports leaves out inputs under case analysis,
# such as test_mode, and those get a buffer of their own below.
buffer_ports -inputs -outputs
set unbuffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set iterms [$net getITerms]
  # An unread input, as listed for the sign-off, stays without a buffer.
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] ne "NULL"
      && [[[[lindex $iterms 0] getInst] getMaster] getName] in $port_buffer_masters} {
    continue
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -buffer_name ${name}port -net_name ${name}port
  incr unbuffered
}
puts "ports: $unbuffered more ports buffered after buffer_ports"

# Each flop without a reset ties RESET_B high, so one tie net reached 6,700 pins across the die.
# A tie cell beside each load keeps those wires out of the routing and the fanout within limits.
foreach tie_pin {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells */[file dirname $tie_pin]] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$tie_pin
}
repair_design
source flow/tie_share.tcl
global_placement -incremental -density $place_density

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3

source flow/checks.tcl

write_db $out/global.odb
write_def $out/global.def
write_verilog $out/global.v

# Copy for the equivalence check in function, without the scan outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out/global_functional.v
