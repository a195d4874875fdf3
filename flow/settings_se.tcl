# Layout settings of the single-engine derivative at 136.5 MHz, read after flow/settings.tcl. Only
# what differs from the released revisions stands here.

set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Setup is repaired at the derivative's own clock from the tree on.
set eco_sdc constraints/func_se.sdc
