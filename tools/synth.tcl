# gatesyn script: synth.tcl TOP OUT_DIR SDC FILE..
# With UNITS set to module names, those modules keep their borders, for the cell count by unit.

lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The design's memory set, from the make file; the released one by default
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(MACROS)] && $::env(MACROS) ne ""} {
  set macros $::env(MACROS)
}
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Scan flops come in at the floorplan, delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# Registers pair by name with the RTL and never hold a complement, for the equivalence checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Buffer trees with time to spare are left to placement, which removes and rebuilds them.
set_layout_estimate -figures {hand_over 0.1}

read_rtl -top $top -ignore_assertions {*}$sources
if {[info exists ::env(UNITS)]} {
  set_keep_hierarchy {*}$::env(UNITS)
}
set free_scan_enable 1
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_cell_usage > $out_dir/cells_by_module.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
