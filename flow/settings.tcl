# Layout settings of passband_emulator, by stage

# Design and kit
set design passband_emulator
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Cells that no step may choose
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Outline in um, 1.4 high to 1 wide, for 52% utilization by scripts/outline.py
set core_width 1811.52
set core_height 2543.94
set margin_x 10.08
set margin_y 11.34

# Share of the placed cell area that the tree, hold cells and timing repair add later
set closure_growth 0.025

# Macro column against the east edge, from the south.
# Each sandwich is {below above}: the first is mirrored with its pins up, the second faces it with
# its pins down. A list in a slot places its macros side by side, from the east.
set macro_column {
  {u_state_i0.* u_coef_a0.*}
  {u_state_q0.* u_coef_b0.*}
  {{u_micro0.* u_micro1.*} u_micro2.*}
  {u_state_i1.* u_coef_a1.*}
  {u_state_q1.* u_coef_b1.*}
}
# Least channel height. The channels share the height that the macros leave.
set channel_height 200.0
set macro_spacing 0.0
set macro_halo 4.0
# Cells beside a macro's west face take the Metal2 tracks that its read data needs on the way
# round the macro.
set macro_west_halo 20.0
# Routes between channels pass the column on its east side, and the die's margin alone overflowed.
set east_corridor 14.4
set mouth_keepout 30.0
# The SRAMs' read data leaves the channels at their corners, where the global route overflowed
# Metal2 on the gcells beside the macros' west faces. The mouth's keep-out reaches past them.
set corner_keepout 15.0
set channel_density 0.5

# Ports that the clock tree drives, and the buffer at every other port
set clock_ports {clk_core hclk}
set port_buffer_cell sg13g2_buf_2
set port_buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Pins, by edge
set west_pins {clk_core rst_core_n cv_drive_valid cv_drive_index* cv_drive_iq* cv_out_valid cv_out_index* cv_out_iq*}
set west_span 600.0
set north_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* line_sync}
set north_span 600.0
set south_pins {test_mode scan_en scan_in* scan_out*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.55 Metal3 0.5 Metal4 0.1 Metal5 0.15}

# Power grid
set rail_width 0.44
set metal5_width 2.2
set macro_metal5_pitch 15.12
set top_width 5.0
set top_pitch 75.6
set rail_stack_cuts 2

# Scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set chain_limit 640

# Placement
set place_density 0.55
# Tied pins of one level within this reach share a tie, up to Liberty's fanout limit of 8.
set tie_share_distance 20.0
set tie_share_loads 8

# Clock tree
# Liberty's fanout limit of 8 binds the leaves. A buffer distance of 160 um strung 29 to 36
# levels and 3.9 ns of insertion, so the builder spaces its own buffers.
set tree_cluster_size 8
set tree_skew_limit 0.15
# The converter budget is spent from the clock pin, so the port registers run ahead of the mean
# arrival. The tree is frozen in the ECO, so the lead is sized for the converter outputs at
# 7.326 ns, where a port register later than about 1.6 ns misses (run 48). A longer lead costs the
# converter inputs their setup, and the sign-off allows 0.5 ns from the mean. On release 1.7's
# netlist, asked for 0.42 ns, the tree stage read the registers 0.39 to 0.40 ns ahead of a mean of
# 1.86 ns and the routed tree put them 0.49 to 0.51 ns ahead of 1.83 ns (run 47). Asked for
# 0.33 ns, 0.30 to 0.32 ns ahead of 1.89 ns at the tree stage and 0.32 to 0.34 ns ahead of
# 1.87 ns routed, with the converter outputs 0.055 ns inside 7.326 ns; asked for 0.35 ns, a mean
# of 2.02 ns, which missed the outputs (run 48). The routed tree is checked as the tree stage is.
set port_register_lead 0.33
# Latest converter port register at the slow corner that meets the outputs at 7.326 ns, with
# 0.655 ns of clock to output and port buffer and 0.231 ns of uncertainty
set port_register_limit 1.68
set sram_clock_lead 0.3
set setup_margin 0.0
# Hold margins of the repairs on placement and global routes. The SRAM inputs read 0.06 ns worse
# on extracted wires, so they keep a wider one, given as hold uncertainty on the SRAM clock pins.
set hold_margin 0.05
set sram_hold_margin 0.1
# Setup is repaired at the ECO's clock from the tree on, since the ECO keeps the tree.
set eco_sdc constraints/func_eco.sdc

# Routing and fill
set routed_hold_margin 0.02
set routed_setup_margin 0.05
# Closure on the sign-off's parasitics after routing
set closure_rounds 2
set closure_setup_margin 0.02
# The first round gives back area where setup at 7.326 ns keeps this much.
set closure_recover_margin 0.05
set closure_hold_margin 0.02
# Wire capacitance by corner against the extraction, as the sign-off takes it
set corner_capacitance_scale {slow 1.12 fast 0.88}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Spare cells for metal-only changes (flow/spares.tcl), one cluster at each node of a 200 um grid
# that falls on the standard-cell field or a macro channel. The grid's origin gives each channel
# one row of nodes and keeps the field's last column within 200 um of the macro column.
set spare_pitch 200.0
set spare_origin {105.0 130.0}
# A cluster moves at most this far from its node to clear a macro, a halo or a blockage.
set spare_shift_limit 20.0
set spare_kinds {
  flop sg13g2_sdfrbpq_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_8
  xor sg13g2_xor2_1 mux sg13g2_mux2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
  tielo sg13g2_tielo tiehi sg13g2_tiehi diode sg13g2_antennanp
}
# Rows of a cluster from its lower edge
set spare_rows {
  {flop0 flop1}
  {buf0 mux0 xor0 aoi0 oai0 nand0 nand1}
  {nor0 nor1 inv0 inv1 tielo0 tielo1 tiehi0 tiehi1 diode0 diode1}
}
# Tied inputs, at most 8 on a tie (Liberty's fanout limit). Two tie-highs leave room for a
# register without reset, whose RESET_B a change moves to a tie-high.
set spare_ties {
  tielo0 {flop0/D flop1/D nand0/A nand0/B nand1/A nand1/B xor0/A xor0/B}
  tielo1 {nor0/A nor0/B nor1/A nor1/B inv0/A inv1/A buf0/A mux0/S}
  tiehi0 {mux0/A0 mux0/A1 aoi0/A1 aoi0/A2}
  tiehi1 {aoi0/B1 oai0/A1 oai0/A2 oai0/B1}
}
set spare_tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

# A revision laid out at another grade keeps its own settings in a file of its own, read last
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
