# Tool command lines of the flow

THREADS ?= 4

# Synthesis, as tools/synth.tcl TOP OUT_DIR SDC FILE..
SYNTHESIZE = FLOW_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout, one OpenROAD Tcl script a stage, with the tree builder's own options, the repair
# settings and the repair on extracted wires in hooks
TREE_HOOK = tools/clock_tree.tcl
REPAIR_HOOK = tools/repair_settings.tcl
ROUTE_HOOK = tools/routed_repair.tcl
LAYOUT = FLOW_THREADS=$(THREADS) TREE_HOOK=$(TREE_HOOK) REPAIR_HOOK=$(REPAIR_HOOK) ROUTE_HOOK=$(ROUTE_HOOK) laypnr -exit

# Pictures, which the router does not draw
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Equivalence of a layout netlist with the RTL, as tools/eqcheck.sh WORK NETLIST STAGES FILE..
PROVE = THREADS=$(THREADS) tools/eqcheck.sh

# Equivalence of one module's netlist with another version of its RTL, as
# tools/eqcheck_module.sh WORK TOP NETLIST STAGES FILE..
PROVE_MODULE = THREADS=$(THREADS) tools/eqcheck_module.sh
# Exit status of the equivalence checker when it finds a difference (2 is no answer)
PROVE_DIFFERENCE_EXIT = 1

# Equivalence of two netlists, as tools/eqcheck_netlists.sh WORK GOLDEN CANDIDATE
PROVE_NETLISTS = THREADS=$(THREADS) tools/eqcheck_netlists.sh

# Messages of the router that the flow treats as errors, for a constraint that names nothing
# and an exception that covers nothing
LAYOUT_ERRORS = STA-0366|STA-0363|STA-0349|STA-0350|STA-0471|STA-0364|STA-0365

# Simulation: four-state, with the kit's cell and memory models in their functional form
SIMULATE = poppy sim -DFUNCTIONAL --timescale 1ns/1ps --seed 1

# Gate-level simulation of a layout netlist: cell models without their timing
SIMULATE_NETLIST = poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --seed 1

# Differences of two netlists, from the equivalence report: every point compared and only the
# listed ones differ
EXPECTED_DIFFERENCES = python3 tools/eqcheck_expected.py
