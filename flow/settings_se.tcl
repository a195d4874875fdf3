# Layout settings of the single-engine derivative at 136.5 MHz, read after flow/settings.tcl. Only
# what differs from the released revisions stands here.

set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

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

# Latest converter port register at the slow corner that meets the outputs at 7.326 ns: 35% of
# the period from the clock pin, less 0.2198 ns of uncertainty and about 0.81 ns of clock to
# output and port buffer with derates (release 1.2's routed figure). The earliest stays within
# the sign-off's 0.5 ns of the mean.
set port_register_limit 1.53
set port_register_window {-0.5 0.5}

# Outline from the first synthesis at 7.326 ns (54,318 cells, 6,330 flops), 1.4 high to 1 wide
# for 52% utilization by scripts/outline.py
set core_width 1472.16
set core_height 2067.66

# The tree check times the one engine's registers.
set tree_check_engines {engine u_engine}
