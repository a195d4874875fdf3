include = ["signoff/passband_emulator_b.limits.toml", "signoff/supply_feed.toml"]
design = "build/b/src/design.json"

# Revision B: release 1.3's function laid out afresh at 162.5 MHz, from the copy of the tree with
# eco/missed_flags.patch and the modules of rev_b/ (signoff run ... -D flow=DIR)

# The flow's output folder, as make's FLOW for revision B
[vars]
flow = "build/b/flow"

[files]
synth = "$flow/synth/passband_emulator.v"
def = "$flow/final/passband_emulator.def"
gds = "$flow/final/passband_emulator.gds"

# The block's decks run without the extra rules, as at a release of over 10,000 cells.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The bridge serves NONSEQ and SEQ transfers alike, so synthesis keeps only htrans[1].
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# The converter port registers run on an offset branch of the tree, about 0.8 ns ahead of the
# mean arrival at the slow corner. The converter budget is counted from the clock pin, and the
# outputs leave 35% of 6.1538 ns less the setup margin, 1.969 ns, for clock to output and the
# port buffer (about 0.81 ns), so the latest port register must be clocked by 1.16 ns. The tree's
# mean arrival came out at 1.85 to 2.71 ns over every tree tried, which puts registers clocked by
# 1.16 ns outside the 500 ps window. The inputs' hold and the setup lost into the output
# registers are budgeted for that lead in the specification's section on revision B.
[[timing.offset]]
name = ["u_drive.port_valid*", "u_drive.port_index*", "u_drive.port_iq*", "u_combiner.cv_out_valid*",
  "u_combiner.cv_out_index*", "u_combiner.cv_out_iq*"]
reason = "converter port registers clocked about 0.8 ns ahead of the mean so that the outputs meet 35% of the period from the clock pin, which no tree mean near 1.6 ns allowed"

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

# Scan flops are swapped in after the floorplan and stitched after the first global placement,
# so the synthesized netlist has neither; function is compared with the enable held off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["line_sync"]
reason = "asynchronous power-line pulse, taken through a sync_cell in the mechanical unit"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_request", "u_loader.acknowledge"]
reason = "four-phase request and acknowledge of the AHB handshake, each taken through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_write", "u_bridge.core_address", "u_bridge.core_wdata"]
reason = "the bridge holds the transfer from request to acknowledge, and the loader captures it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_loader.acknowledge_rdata"]
reason = "read data held while acknowledge is high, taken by the bridge after the synchronized acknowledge"

[[coverage.exclude]]
module = "register_file"
text = ["end else if (register_write) begin"]
reason = "the register bank's clock gate opens only on a write, so no clock edge reaches this block without one"

[[coverage.exclude]]
module = "sram_2p_256x32"
text = ["assign rdata = read_collision ? 'x : macro_rdata;"]
reason = "a read and a write of one address never reach the macro together; the wrapper asserts it, and the X arm exists only to poison such a read in simulation"

# Power and the IR drop at the grade's own clock, on the patched copy's cases
[power]
workload = "test=workload,cases=cases,period_ns=6.1538"

[[goal]]
figure = "period_clk_core_ns"
max = 6.1539

# Energy per core cycle on the sustained workload at 6.1538 ns, the specification's target since
# release 1.1
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 692.3

# Outline at revision B's RTL freeze: 1857.60 um wide and 2604.42 um high, 52% utilization
[[goal]]
figure = "die_area_um2"
min = 4837700
max = 4838200
