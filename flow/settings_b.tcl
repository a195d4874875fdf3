# Layout settings of revision B, the 162.5 MHz grade, read after flow/settings.tcl. Only what
# differs from the released revisions stands here.

# Setup is repaired at the grade's own clock from the tree on.
set eco_sdc constraints/func_b.sdc

# Latest converter port register at the slow corner that meets the outputs at 6.1538 ns: 35% of
# the period from the clock pin, less 0.1846 ns of uncertainty and about 0.81 ns of clock to
# output and port buffer with derates (release 1.2's routed figure)
set port_register_limit 1.16

# Clock tree. The first tree, asked for release 1.2's lead of 0.42 ns, came out with a mean
# arrival of 1.956 ns at the slow corner and the converter port registers at 1.52 to 1.56 ns;
# stronger or fewer tree cells, wider trunk wires, gate copies and a looser slew or skew all
# left the mean at 1.85 to 2.71 ns, so no mean near 1.60 ns is in reach. The converter port
# registers therefore run on an offset branch, listed with its reason in the sign-off
# configuration, and lead the mean by about 0.8 ns. Asked for 0.85, 0.88, 0.90 and 0.92 ns with
# the SRAMs 0.45 ns ahead, the tree placed them at 1.12 to 1.21, 1.06 to 1.08, 1.14 to 1.19 and
# 1.11 to 1.16 ns at the tree stage, on the first pass's placement (run 24, lead 0.88 ns). On the
# placement of the 52% outline, 0.88 ns gave 1.16 to 1.21 ns with a mean of 2.017 ns, and 0.92,
# 0.95 and 0.98 ns gave 0.95 to 1.00, 0.99 to 1.00 and 0.89 to 0.91 ns (means 1.857, 1.910 and
# 1.851 ns): the tree builder's mean moves by up to 0.16 ns with the lead and the placement.
set port_register_lead 0.92
# The SRAM read paths missed by up to 0.27 ns on the placement with ideal clocks. The macros'
# address and data need no setup and their enables 0.3 to 1.0 ns, against several nanoseconds
# that the request registers beside their pins leave.
set sram_clock_lead 0.45
# Lead of the offset branch that the tree check holds the port registers to, from the mean: the
# inputs' hold and the output registers' setup are budgeted for a lead of up to 0.95 ns.
set port_register_window {-0.95 -0.65}

# Outline, set at revision B's RTL freeze: 1.4 high to 1 wide for 52% utilization, scaled from the
# first full pass (run 24), whose routed cells and macros filled 53.53% of the released outline
set core_width 1837.44
set core_height 2581.74
