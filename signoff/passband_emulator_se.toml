include = ["signoff/passband_emulator_se.limits.toml", "signoff/supply_feed_se.toml"]
design = "$se/src/design.json"

# The single-engine derivative at 136.5 MHz, from the copy of the tree with eco/missed_flags.patch
# and the changes of se/ (signoff run ... -D se=DIR for another build folder)

[vars]
se = "build/se"
flow = "build/se/flow"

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The bridge serves NONSEQ and SEQ transfers alike, so synthesis keeps only htrans[1].
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] tells a transfer from IDLE or BUSY"

[[mode]]
name = "func"
sdc = ["constraints/func_se.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_se.sdc"]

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

# Power and the IR drop at the derivative's clock, on its own cases
[power]
workload = "test=workload,cases=cases,period_ns=7.326"

[[goal]]
figure = "period_clk_core_ns"
max = 7.3261

# Energy per core cycle on the derivative's workload at 7.326 ns: its budget from the first
# synthesis, scaled by unit from the metal revision's power (specification, section
# "Single-engine derivative", "Energy")
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 400.0

# Outline at the derivative's RTL freeze: 1492.32 um wide and 2090.34 um high, 52% utilization
[[goal]]
figure = "die_area_um2"
min = 3119200
max = 3119700
