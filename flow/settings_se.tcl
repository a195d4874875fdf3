# Layout settings of the single-engine derivative at 136.5 MHz, read after flow/settings.tcl. Only
# what differs from the released revisions stands here.

set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Every stage times the standard cells on the sign-off's views (flow/load.tcl).
set platform_liberty 1

# Setup is repaired at the derivative's own clock from the tree on.
set eco_sdc constraints/func_se.sdc

# Macro column at the north end of the east edge, from the south: the engine's state I with
# coefficient A, then state Q with coefficient B, and the microphonics northmost. The column of
# seven macros fills about 1,500 um of the edge, and the engine opens west and south into the
# field under it, which takes the full width of the core.
set macro_column {
  {u_state_i.* u_coef_a.*}
  {u_state_q.* u_coef_b.*}
  {{u_micro0.* u_micro1.*} u_micro2.*}
}
set column_channel 200.0
# The engine's cells south of the column reach the lowest channel up the corridor east of the
# column, which at the released 14.4 um left the global route a track short on up to six gcell
# edges at the column's south corner (release 1.6's first layout). One more gcell column of
# corridor takes them.
set east_corridor 21.6
# The coefficient macros' 64 bits of read data leave by the west face beside the state macros'
# read-back data, and the released 20 um beside it left the route a track short there.
set macro_west_halo 28.8

# Latest converter port register at the slow corner that meets the outputs at 7.326 ns: 35% of
# the period from the clock pin less 0.2198 ns of uncertainty leaves 2.344 ns. Run 34's routed
# outputs take 0.751 ns from the register's clock pin to the port with derates, and a port
# register's late clock arrival reads 0.066 ns above the mean of its early and late arrivals,
# which the tree stage and check compare, so that arrival must be at most 1.527 ns. The earliest
# stays within 0.45 ns of the mean, inside the sign-off's 0.5 ns.
set port_register_limit 1.52
set port_register_window {-0.45 0.5}

# Estimates read the wires as the sign-off's extraction does. On run 34's routed database the
# platform's layer figures gave the clock nets 33.2 pF of wire against the extraction's 28.9 pF,
# and the engine's nets 60.2 against 52.5 pF. With capacitance at 0.87, the tree still read
# 0.05 ns late on the mean, and resistance at 0.6 brings it within 0.01 ns.
set estimate_rc_scale {resistance 0.6 capacitance 0.87}
set tree_read_lef_cuts 1

# Tree targets (flow/tree_targets.tcl). The coefficient macros' 512x64 reads miss with ideal
# clocks, so those macros are clocked 0.8 ns ahead of the mean, inside 0.6 to 1.0 ns. The other
# SRAMs keep the released 0.3 ns. The tree is read as routed, with 0.07 ns of each lead window,
# 0.08 ns of the port register limit and 0.03 ns of their window round the mean kept for routing,
# which moves the mean and the registers together. The builder's mean moves by up to 0.4 ns as the
# requests change, so the stage builds until one tree fits.
set macro_lead_target 0.8
set macro_lead_window {0.6 1.0}
set macro_lead_cells {u_coef_a.u_macro u_coef_b.u_macro}
set macro_lead_query_slack 0.0
set port_register_guard 0.08
set port_window_guard 0.03
set port_register_lead 0.2
set macro_lead_tolerance 0.07
set tree_tolerance 0.04
set tree_rounds 16

# Outline from the first synthesis at 7.326 ns (54,318 cells, 6,330 flops), 1.4 high to 1 wide
# for 52% utilization by scripts/outline.py
set core_width 1472.16
set core_height 2067.66

# The tree check times the one engine's registers.
set tree_check_engines {engine u_engine}
