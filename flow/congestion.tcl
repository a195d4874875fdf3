source flow/settings.tcl
source flow/load.tcl
read_db $out/global.odb
set free_scan_enable 1
read_sdc $::env(SDC)
source flow/rc.tcl

# Congestion of the global placement, with the capacity cuts that routing will use
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
