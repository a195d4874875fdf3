# Passband emulator core

include tools/flow.mk

DESIGN := passband_emulator
FLOW := build/flow
# A revision at another grade runs these rules on its own copy of the tree (DESIGN_JSON), with its
# own constraints and a settings file read after flow/settings.tcl (FLOW_SETTINGS)
DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
TREE_SDC ?= constraints/func_eco.sdc
FLOW_SETTINGS ?=
export FLOW_SETTINGS
SETTINGS := flow/settings.tcl $(FLOW_SETTINGS)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
UNITS := drive_staging mode_engine output_combiner mechanical_detuning register_file coefficient_loader ahb_bridge
STAGE_ENV = FLOW_OUT=$(FLOW) NETLIST=$(FLOW)/synth/$(DESIGN).v SDC=$(FUNC_SDC)

# The metal revision's copy of the tree, its round and its start database, which is the released
# 136.5 MHz one, rebuilt at the thread count of release 1.2's bit-for-bit rebuilds
METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCH := eco/missed_flags.patch
METAL_RTL = $(addprefix $(METAL_SRC)/,$(RTL))
METAL_ROUND := $(METAL)/round
METAL_LAST := $(METAL_ROUND)/$(DESIGN)
METAL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CASE_FILES := $(shell find tests/cases -type f | sort)
RELEASE_THREADS := 8

# Revision B's copy of the tree and its flow, and its clock (see the end of this file)
B := build/b
B_SRC := $(B)/src
B_PERIOD := 6.1538

.PHONY: synth units floorplan grid global detail cts route closure final gds signoff congestion flow-ci equivalence early check-floorplan picture routed-picture routed-picture-eco clean-flow
.DELETE_ON_ERROR:

# Each stage reruns when the content of its inputs changes, not their dates. A hash file is
# rewritten only when the hash of the inputs differs from the one it holds.
$(FLOW)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(HASH_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

HASH_synth = $(RTL) tools/synth.tcl $(FUNC_SDC)
HASH_floorplan = $(FLOW)/synth/$(DESIGN).v $(SETTINGS) flow/load.tcl flow/rc.tcl flow/floorplan.tcl flow/scan_swap.tcl $(FUNC_SDC) $(REPAIR_HOOK)
HASH_grid = $(FLOW)/floorplan.def $(SETTINGS) flow/load.tcl flow/grid.tcl
HASH_global = $(FLOW)/grid.def $(SETTINGS) flow/load.tcl flow/rc.tcl flow/global.tcl flow/spares.tcl flow/scan_stitch.tcl flow/tie_share.tcl $(FUNC_SDC) $(REPAIR_HOOK)
HASH_detail = $(FLOW)/global.def $(SETTINGS) flow/load.tcl flow/rc.tcl flow/detail.tcl $(FUNC_SDC) $(REPAIR_HOOK)
HASH_cts = $(FLOW)/detail.def $(SETTINGS) flow/load.tcl flow/rc.tcl flow/cts.tcl flow/tree_targets.tcl flow/tree_report.tcl $(TREE_HOOK) $(FUNC_SDC) $(REPAIR_HOOK)
HASH_route = $(FLOW)/cts.def $(SETTINGS) flow/load.tcl flow/rc.tcl flow/route.tcl $(ROUTE_HOOK) $(FUNC_SDC) $(REPAIR_HOOK)
HASH_closure = $(FLOW)/route.def $(SETTINGS) flow/load.tcl flow/rc.tcl flow/parasitics.tcl flow/closure.tcl $(FUNC_SDC) $(REPAIR_HOOK)

$(FLOW)/hash/floorplan.sha: $(FLOW)/synth/$(DESIGN).v
$(FLOW)/hash/grid.sha: $(FLOW)/floorplan.def
$(FLOW)/hash/global.sha: $(FLOW)/grid.def
$(FLOW)/hash/detail.sha: $(FLOW)/global.def
$(FLOW)/hash/cts.sha: $(FLOW)/detail.def
$(FLOW)/hash/route.sha: $(FLOW)/cts.def $(FLOW)/tree_check.pass
$(FLOW)/hash/closure.sha: $(FLOW)/route.def

# Synthesis
synth: $(FLOW)/synth/$(DESIGN).v
# The equivalence check reads the copy of the RTL that synthesis read.
$(FLOW)/synth/$(DESIGN).v: $(FLOW)/hash/synth.sha
	rm -rf $(FLOW)/synth
	mkdir -p $(FLOW)/synth/rtl
	cp $(RTL) $(FLOW)/synth/rtl/
	$(SYNTHESIZE) $(DESIGN) $(FLOW)/synth $(FUNC_SDC) $(addprefix $(FLOW)/synth/rtl/,$(notdir $(RTL))) > $(FLOW)/synth.log 2>&1 || (tail -20 $(FLOW)/synth.log; false)

# Cells and flops by unit, with the units kept whole
units: $(FLOW)/units/cells_by_module.txt
$(FLOW)/units/cells_by_module.txt: $(FLOW)/hash/synth.sha
	rm -rf $(FLOW)/units
	UNITS="$(UNITS)" $(SYNTHESIZE) $(DESIGN) $(FLOW)/units $(FUNC_SDC) $(RTL) > $(FLOW)/units.log 2>&1 || (tail -20 $(FLOW)/units.log; false)
	python3 scripts/unit_table.py $(FLOW)/units/cells_by_module.txt $(FLOW)/units/$(DESIGN).v > $(FLOW)/units/table.rst

# Layout stages, each from the checkpoint of the one before
floorplan: $(FLOW)/floorplan.def
grid: $(FLOW)/grid.def
global: $(FLOW)/global.def
detail: $(FLOW)/detail.def
cts: $(FLOW)/cts.def
route: $(FLOW)/route.def
closure: $(FLOW)/closure.def

$(FLOW)/%.def: $(FLOW)/hash/%.sha
	$(STAGE_ENV) $(LAYOUT) flow/$*.tcl > $(FLOW)/$*.log 2>&1 || (tail -20 $(FLOW)/$*.log; false)
	@if grep -E '$(LAYOUT_ERRORS)' $(FLOW)/$*.log; then echo "$*: the constraints name or cover nothing above"; false; fi

# The tree is frozen in the ECO, so routing starts only once the tree as built and its repaired
# placement meet the converter outputs at 7.326 ns
$(FLOW)/tree_check.pass: $(FLOW)/cts.def flow/tree_check.tcl flow/tree_report.tcl $(TREE_SDC)
	$(MAKE) --no-print-directory eco-clock-check STAGE=tree
	$(MAKE) --no-print-directory eco-clock-check STAGE=cts
	touch $@

# Views of the routed design, and its GDS with the kit's cell and SRAM layouts
# A revision with another memory set gives its own list
MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export MACROS
FINAL := $(FLOW)/final/$(DESIGN)
final: $(FINAL).def
$(FINAL).def: $(FLOW)/closure.def flow/final.tcl flow/rc.tcl flow/parasitics.tcl
	$(STAGE_ENV) $(LAYOUT) flow/final.tcl > $(FLOW)/final.log 2>&1 || (tail -20 $(FLOW)/final.log; false)

# The routed tree is held to the tree stage's windows and limits on the final stage's extraction,
# since routing moved the base's converter port registers 0.11 ns further ahead of the mean than
# the tree stage's estimate read (run 47), past the sign-off's 0.5 ns.
$(FLOW)/final_tree_check.pass: $(FINAL).def flow/tree_check.tcl flow/tree_report.tcl $(TREE_SDC)
	$(MAKE) --no-print-directory eco-clock-check STAGE=final PARASITICS=
	touch $@

gds: $(FINAL).gds
$(FINAL).gds: $(FINAL).def $(FLOW)/final_tree_check.pass scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $(FINAL).def --top $(DESIGN) --out $@ --macros $(MACROS) > $(FLOW)/gds.log 2>&1 || (tail -20 $(FLOW)/gds.log; false)

# The five configurations from the RTL, each through the sign-off command and the project's own checks,
# at the thread count of release 1.2's bit-for-bit rebuilds. The checks all run, and a target fails
# if any of them failed. RECORD=--record renews the sign-off record in runs/signoff.csv, which is
# then committed.
RECORD ?=
.PHONY: signoff signoff-base signoff-eco signoff-metal
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-base THREADS=$(RELEASE_THREADS) || failed=1; \
	$(MAKE) --no-print-directory signoff-eco THREADS=$(RELEASE_THREADS) || failed=1; \
	$(MAKE) --no-print-directory signoff-metal THREADS=$(RELEASE_THREADS) || failed=1; \
	$(MAKE) --no-print-directory signoff-b THREADS=$(RELEASE_THREADS) || failed=1; \
	$(MAKE) --no-print-directory signoff-se THREADS=$(RELEASE_THREADS) || failed=1; \
	$(MAKE) --no-print-directory released-checksums || failed=1; \
	exit $$failed

# The released DEFs of all five configurations, bit for bit as release 1.7's build: the base and
# the ECO revision, which the metal round starts from, and then the metal revision, revision B and
# the derivative. The files of releases 1.2 to 1.6 stay as the record of the layouts before it,
# which a checkout of release 1.6 (commit 87f681e) rebuilds. release-sums-start and release-sums
# write the two files from a release build, once each.
.PHONY: released-checksums release-sums-start release-sums
released-checksums:
	sha256sum -c eco/release_1_7_start.sha256 eco/release_1_7.sha256
	test "$$(cat eco/release_1_7_start.sha256 eco/release_1_7.sha256 | wc -l)" -eq 5
release-sums-start:
	sha256sum $(FINAL).def $(ECO_LAST).def > eco/release_1_7_start.sha256
release-sums:
	sha256sum $(METAL_LAST).def $(B)/flow/final/$(DESIGN).def $(SE)/flow/final/$(DESIGN).def > eco/release_1_7.sha256

signoff-base: $(FINAL).gds
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(FINAL).def --settings flow/settings.tcl --stage routed || failed=1; \
	for stage in global detail cts route; do $(CHECK_SPARES) --def $(FLOW)/$$stage.def --stage $$stage || failed=1; done; \
	$(CHECK_SPARES) --def $(FINAL).def --stage final || failed=1; \
	$(MAKE) --no-print-directory four-state || failed=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL).v || failed=1; \
	$(MAKE) --no-print-directory check-sram-pins || failed=1; \
	signoff run signoff/$(DESIGN).toml -D flow=$(FLOW) $(RECORD) --out build/signoff/$(DESIGN) || failed=1; \
	exit $$failed

signoff-eco: eco
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(ECO_LAST).def --settings flow/settings.tcl --stage routed || failed=1; \
	python3 scripts/check_frozen_supply.py --base $(FINAL).def --eco $(ECO_LAST).def || failed=1; \
	$(CHECK_SPARES) --def $(ECO_LAST).def --stage eco || failed=1; \
	$(MAKE) --no-print-directory four-state || failed=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_LAST).v || failed=1; \
	$(MAKE) --no-print-directory check-sram-pins || failed=1; \
	signoff run signoff/$(DESIGN)_eco.toml -D flow=$(FLOW) -D eco=$(dir $(ECO_LAST)) $(RECORD) --out build/signoff/$(DESIGN)_eco || failed=1; \
	exit $$failed

signoff-metal: metal metal-reference
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(METAL_LAST).def --settings flow/settings.tcl --stage routed || failed=1; \
	python3 scripts/check_frozen_supply.py --base $(ECO_LAST).def --eco $(METAL_LAST).def || failed=1; \
	$(CHECK_SPARES) --def $(METAL_LAST).def --stage metal --used $(METAL_ROUND)/used_spares.txt || failed=1; \
	$(MAKE) --no-print-directory metal-cases-check || failed=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL="$(METAL_RTL)" || failed=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_LAST).v || failed=1; \
	$(MAKE) --no-print-directory check-sram-pins SRAM_PIN_NETLIST=$(METAL)/synth/$(DESIGN).v || failed=1; \
	signoff run signoff/$(DESIGN)_metal.toml -D eco=$(dir $(ECO_LAST)) -D metal=$(METAL) $(RECORD) --out build/signoff/$(DESIGN)_metal || failed=1; \
	exit $$failed

# Timing ECO to 136.5 MHz on the routed base. Each round is a script on the database of the one
# before, with the sign-off's parasitics of that database at each corner, and is proved equal to
# the base netlist. The base's parasitics come from a slack-only sign-off run of its own.
ECO := build/eco
ECO_ROUNDS := round1
ECO_LAST := $(ECO)/$(lastword $(ECO_ROUNDS))/$(DESIGN)
ECO_START_PARASITICS := build/signoff/eco_start/parasitics
HASH_eco_start = $(FINAL).def $(FINAL).gds signoff/$(DESIGN).toml constraints/func.sdc constraints/shift.sdc
HASH_eco_round1 = $(FINAL).def $(ECO_START_PARASITICS)/slow_1p08V_125C.spef $(ECO_START_PARASITICS)/fast_1p32V_m40C.spef \
  eco/eco.tcl eco/round1.tcl flow/settings.tcl flow/load.tcl flow/rc.tcl flow/parasitics.tcl constraints/func_eco.sdc constraints/func.sdc
$(FLOW)/hash/eco_start.sha: $(FINAL).gds
$(FLOW)/hash/eco_round1.sha: $(ECO_START_PARASITICS)/slow_1p08V_125C.spef

.PHONY: eco
eco: $(foreach round,$(ECO_ROUNDS),$(ECO)/$(round)/$(DESIGN).gds $(ECO)/$(round)/equivalence/pass)

$(ECO_START_PARASITICS)/slow_1p08V_125C.spef: $(FLOW)/hash/eco_start.sha
	@mkdir -p build/signoff
	signoff run signoff/$(DESIGN).toml -D flow=$(FLOW) --only slack --out build/signoff/eco_start > build/signoff/eco_start.log 2>&1 || (tail -20 build/signoff/eco_start.log; false)
	test -s $(ECO_START_PARASITICS)/slow_1p08V_125C.spef && test -s $(ECO_START_PARASITICS)/fast_1p32V_m40C.spef

$(ECO)/round1/$(DESIGN).def: $(FLOW)/hash/eco_round1.sha
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_OUT=$(FLOW) ECO_START=$(FINAL).odb ECO_OUT=$(@D) ECO_SDC=constraints/func_eco.sdc ECO_PARASITICS=$(ECO_START_PARASITICS) \
	  $(LAYOUT) eco/round1.tcl > $(ECO)/round1.log 2>&1 || (tail -20 $(ECO)/round1.log; false)
	python3 scripts/check_route_report.py $(@D)/route_drc.rpt
	@if grep -E '$(LAYOUT_ERRORS)' $(ECO)/round1.log; then echo "round1: the constraints name or cover nothing above"; false; fi

$(ECO)/%/$(DESIGN).gds: $(ECO)/%/$(DESIGN).def scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $< --top $(DESIGN) --out $@ --macros $(MACROS) > $(ECO)/$*_gds.log 2>&1 || (tail -20 $(ECO)/$*_gds.log; false)

$(ECO)/%/equivalence/pass: $(ECO)/%/$(DESIGN).def
	$(PROVE_NETLISTS) $(ECO)/$*/equivalence $(FINAL).v $(ECO)/$*/$(DESIGN).v
	touch $@

# Trial of a metal-only change on a copy of the ECO database: a register cloned onto a spare
# flop and a net of about 200 um driven through a spare buffer, in two clusters far apart. It
# is signed off on its own, with every cell and fill cell and TopMetal1 frozen.
TRIAL := build/trial
.PHONY: trial trial-signoff
trial: $(TRIAL)/$(DESIGN).gds
$(TRIAL)/$(DESIGN).def: $(ECO_LAST).def eco/trial.tcl eco/eco.tcl flow/parasitics.tcl
	rm -rf $(TRIAL) && mkdir -p $(TRIAL)
	FLOW_OUT=$(FLOW) ECO_START=$(ECO_LAST).odb ECO_OUT=$(TRIAL) ECO_SDC=constraints/func_eco.sdc ECO_SPEF=$(ECO_LAST) \
	  $(LAYOUT) eco/trial.tcl > build/trial.log 2>&1 || (tail -20 build/trial.log; false)
	@grep '^trial:' build/trial.log
$(TRIAL)/$(DESIGN).gds: $(TRIAL)/$(DESIGN).def scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $< --top $(DESIGN) --out $@ --macros $(MACROS) > build/trial_gds.log 2>&1 || (tail -20 build/trial_gds.log; false)
# The trial's changes by metal and via layer against the ECO database, its own nets apart from
# the neighbours that the router moved; the comparison is seen to fail on damaged copies.
.PHONY: trial-metal trial-metal-test
trial-metal: $(TRIAL)/$(DESIGN).def scripts/metal_diff.py
	python3 scripts/metal_diff.py --before $(ECO_LAST).def --after $< --changed-file $(TRIAL)/changed_nets.txt \
	  --rst $(TRIAL)/metal_diff.rst > $(TRIAL)/metal_diff.txt; status=$$?; cat $(TRIAL)/metal_diff.txt; exit $$status
trial-metal-test: $(TRIAL)/$(DESIGN).def
	tests/metal_diff_bad_input.sh $(ECO_LAST).def $< $$(cat $(TRIAL)/changed_nets.txt)
trial-signoff: trial
	signoff run signoff/$(DESIGN)_trial.toml -D flow=$(FLOW) -D eco=$(dir $(ECO_LAST)) -D trial=$(TRIAL) \
	  --only frozen,equiv,rtl,routing,antenna,drc,lvs,slack --out build/signoff/$(DESIGN)_trial

# Congestion map of the routing stage's global route: guide demand per gcell edge, with the gcells
# that the router reported over capacity marked
CONGESTION_LAYERS := --layer Metal2 vertical 0.48 0.55 --layer Metal3 horizontal 0.42 0.5 \
  --layer Metal4 vertical 0.48 0.1 --layer Metal5 horizontal 0.42 0.15
.PHONY: congestion-map
congestion-map: $(FLOW)/congestion.png
$(FLOW)/congestion.png: $(FLOW)/route.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --guide $(FLOW)/route.guide --def $(FLOW)/cts.def \
	  --report $(FLOW)/route_congestion_repaired.rpt --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef $(CONGESTION_LAYERS) --out $@ | tee $(FLOW)/congestion.txt

# Supply feed of the IR check: the chip's TopMetal2 straps, 10 um wide, each net every 151.2 um
SUPPLY_STRAPS := --strap-width 10 --strap-pitch 151.2
.PHONY: supply-feed supply-feed-check
# The derivative's die is smaller, so the same straps cross it at points of its own.
SUPPLY_SE := --settings flow/settings.tcl flow/settings_se.tcl
supply-feed:
	python3 scripts/supply_feed.py $(SUPPLY_STRAPS) --out signoff/supply_feed.toml
	python3 scripts/supply_feed.py $(SUPPLY_SE) $(SUPPLY_STRAPS) --out signoff/supply_feed_se.toml
supply-feed-check:
	@mkdir -p build
	python3 scripts/supply_feed.py $(SUPPLY_STRAPS) --out build/supply_feed.toml
	cmp build/supply_feed.toml signoff/supply_feed.toml
	python3 scripts/supply_feed.py $(SUPPLY_SE) $(SUPPLY_STRAPS) --out build/supply_feed_se.toml
	cmp build/supply_feed_se.toml signoff/supply_feed_se.toml

# Global routing of the global placement, for its overflow
congestion: $(FLOW)/congestion.log
$(FLOW)/congestion.log: $(FLOW)/global.def flow/congestion.tcl flow/rc.tcl
	$(STAGE_ENV) $(LAYOUT) flow/congestion.tcl > $@.new 2>&1 || (tail -20 $@.new; false)
	mv $@.new $@

# Continuous integration runs the flow through global placement, proves its netlist against
# the RTL, holds the constraints to the limits and the layout to the floorplan and scan plan.
flow-ci: global equivalence early
	python3 scripts/check_floorplan.py --def $(FLOW)/global.def --settings $(firstword $(SETTINGS)) --stage global
	$(CHECK_SPARES) --def $(FLOW)/global.def --stage global

# Spare clusters against their creation record: grid, coverage, kinds, places and ties
CHECK_SPARES = python3 scripts/check_spares.py --record $(FLOW)/spares.tsv --settings $(firstword $(SETTINGS)) --scan-log $(FLOW)/global.log
.PHONY: spares-test
spares-test: $(FLOW)/global.def
	tests/check_spares_damaged.sh $(FLOW)/global.def $(FLOW)/spares.tsv flow/settings.tcl $(FLOW)/global.log

equivalence: $(FLOW)/equivalence/pass
$(FLOW)/equivalence/pass: $(FLOW)/global.def
	rm -f $@
	$(PROVE) $(FLOW)/equivalence $(FLOW)/global_functional.v $(FLOW)/synth/stages $(addprefix $(FLOW)/synth/rtl/,$(notdir $(RTL)))
	touch $@

early: $(FLOW)/global.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/global.def --out $(FLOW)/early

check-floorplan: $(FLOW)/detail.def
	python3 scripts/check_floorplan.py --def $(FLOW)/detail.def --settings $(firstword $(SETTINGS)) --stage placed

picture: $(FLOW)/layout.png
$(FLOW)/layout.png: $(FLOW)/detail.def flow/picture.tcl
	PICTURE_DEF=$(FLOW)/detail.def PICTURE=$@ $(DRAW) flow/picture.tcl > $(FLOW)/picture.log 2>&1 || (tail -20 $(FLOW)/picture.log; false)

routed-picture: $(FLOW)/routed.png
$(FLOW)/routed.png: $(FINAL).def flow/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE=$@ $(DRAW) flow/picture.tcl > $(FLOW)/routed_picture.log 2>&1 || (tail -20 $(FLOW)/routed_picture.log; false)

routed-picture-eco: $(ECO)/routed.png
$(ECO)/routed.png: $(ECO_LAST).def flow/picture.tcl
	PICTURE_DEF=$(ECO_LAST).def PICTURE=$@ $(DRAW) flow/picture.tcl > $(ECO)/routed_picture.log 2>&1 || (tail -20 $(ECO)/routed_picture.log; false)

# The routed base with its spare clusters marked, drawn from its GDS
.PHONY: spare-picture
spare-picture: $(FLOW)/spares.png
$(FLOW)/spares.png: $(FINAL).gds scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(FINAL).gds --def $(FINAL).def --top $(DESIGN) --out $@

clean-flow:
	rm -rf $(FLOW)

# Own simulations: unit testbenches, the four-state start and the scan shift
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/,$(addsuffix .v,$(MACROS)) \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
UNIT_TESTS := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
SIM_OUT ?= build/sim

.PHONY: unit four-state scan-shift model-accuracy cases-check

unit:
	@mkdir -p $(SIM_OUT)
	@failed=0; for test in $(UNIT_TESTS); do \
	  (cd $(SIM_OUT) && $(SIMULATE) $(KIT_MODELS) $(abspath $(RTL)) $(abspath tests/unit/$$test.sv) --top $$test > $$test.log 2>&1) \
	    && grep -Eq "PASS|passed, 0 failed" $(SIM_OUT)/$$test.log \
	    && echo "unit: $$test passed" || { echo "unit: $$test FAILED (see $(SIM_OUT)/$$test.log)"; failed=1; }; \
	done; exit $$failed

# Clock gate edges against each gate's opening condition, the sign-off's extra bench, and the
# same bench seen to fail on copies of the RTL with a gate enable forced open
.PHONY: gate-edges gate-edges-test
GATE_EDGES_ARGS ?=
gate-edges:
	@mkdir -p $(SIM_OUT)
	cd $(SIM_OUT) && $(SIMULATE) $(KIT_MODELS) $(abspath $(RTL)) $(abspath tests/gate_edges_tb.sv) --top gate_edges_tb $(GATE_EDGES_ARGS) > gate_edges.log 2>&1 || (tail -20 gate_edges.log; false)
	@grep "gates judged" $(SIM_OUT)/gate_edges.log
	test "$$(tail -n 1 $(SIM_OUT)/gate_edges.log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(SIM_OUT)/gate_edges.log

gate-edges-test:
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" SIM_OUT=$(SIM_OUT) tests/gate_edges_stuck_open.sh $(RTL)

# The bench's mechanics run on copies of the mechanical unit with the line-sync cut-off a cycle off,
# on the derivative as make se-line-sync-test
.PHONY: line-sync-test
line-sync-test:
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" SIM_OUT=$(SIM_OUT) tests/line_sync_bad_input.sh $(DESIGN_JSON)

# FOUR_STATE_RTL=$(METAL_RTL) runs it on the metal revision's patched RTL, and FRAME_CYCLES=32 on
# the derivative's frame
FOUR_STATE_RTL ?= $(RTL)
FRAME_CYCLES ?= 16
four-state:
	@mkdir -p $(SIM_OUT)
	cd $(SIM_OUT) && $(SIMULATE) $(KIT_MODELS) $(abspath $(FOUR_STATE_RTL)) $(abspath tests/four_state_tb.sv) --top four_state_tb +frame_cycles=$(FRAME_CYCLES) > four_state.log 2>&1 || (tail -20 four_state.log; false)
	grep -q "FOUR-STATE PASS" $(SIM_OUT)/four_state.log && grep "FOUR-STATE PASS" $(SIM_OUT)/four_state.log

model-accuracy:
	python3 model/accuracy.py

# Every bench run of the design description in the four-state simulator, with the RTL's assertions
# on, which the sign-off's two-state build leaves out
.PHONY: bench-sim
bench-sim:
	@mkdir -p $(SIM_OUT)/bench
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(SIM_OUT)/bench/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(SIM_OUT)/bench/runs.txt
	@failed=0; number=0; \
	while read -r run; do \
	  number=$$((number + 1)); log=$(SIM_OUT)/bench/run_$$number.log; \
	  if $(SIMULATE) $(KIT_MODELS) -f $(SIM_OUT)/bench/files.f --top passband_emulator_tb $$run > $$log 2>&1 \
	    && grep -q "^BENCH PASS" $$log && ! grep -q "ERROR" $$log; then echo "bench-sim: PASS $$run"; \
	  else echo "bench-sim: FAIL $$run ($$log)"; grep -m3 -E "ERROR|BENCH" $$log; failed=1; fi; \
	done < $(SIM_OUT)/bench/runs.txt; \
	test $$number -gt 0 || { echo "bench-sim: FAIL no bench run listed"; failed=1; }; \
	exit $$failed

# The workload run in the four-state simulator on copies whose state wrapper grants a read-back
# during a write of the same slot, one state macro at a time; each copy must fail
.PHONY: state-collision-test
state-collision-test:
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" SIM_OUT=$(SIM_OUT) tests/state_collision_bad_input.sh $(DESIGN_JSON) \
	  u_state_i0 u_state_q0 u_state_i1 u_state_q1

# The bench's relock recovery, set-switch, STATUS capture and run-bit checks, seen to fail on mutated
# copies of the RTL and a damaged case (se-bench-checks-test runs them on the derivative's tree)
.PHONY: bench-checks-test
bench-checks-test:
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(KIT_MODELS)" SIM_OUT=$(SIM_OUT) tests/bench_checks_bad_input.sh $(dir $(DESIGN_JSON))

# The committed cases must be what the model writes today
cases-check:
	python3 model/generate_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

# Function checks of the sign-off command: lock, design, bench and mutants
bench-check:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Continuous integration, the README's test command. The committed cases are checked first, because
# that step writes them again, and the revisions' copies of the tree are made next. The lanes then
# run side by side, each one step after another. Every step that builds or reads a revision's
# layout runs in the lane that builds it, so no two steps build the same file at once. A sign-off
# lane keeps about five cores busy and a layout lane up to THREADS, so at THREADS=4 the lanes use
# about the machine's 15 cores.
CI_LANES := base revisions bench metal checks
CI_LANE_base := flow-ci scan-shift check-sram-pins frozen-supply-test spares-test missed-plan-test tree-check-test
CI_LANE_revisions := se-flow-ci se-scan-shift se-four-state b-flow-ci
CI_LANE_bench := bench-check b-bench-check
CI_LANE_metal := metal-cases-check metal-bench se-bench-check
CI_LANE_checks := model-accuracy supply-feed-check power-table-test power-budget-test area-test unit gate-edges gate-edges-test \
  four-state expected-differences-test b-changes-test path-classes-test se-changes-test se-model-check se-model-test se-cases-check \
  density-map-test se-bench-sim se-state-clear se-state-clear-test free-running-test line-sync-test se-line-sync-test \
  bench-checks-test se-bench-checks-test state-collision-test se-state-collision-test se-bench-bad-input route-report-test
CI_STEPS := cases-check $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_LOGS := build/ci

.PHONY: ci bench-check
ci: SHELL := /bin/bash
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	start=$$(date +%s); copies=0; \
	TIMEFORMAT='%0R %0U %0S'; \
	run_step() { \
	  local log=$(CI_LOGS)/$$1.log status real user system; \
	  { time $(MAKE) --no-print-directory $$1 > $$log 2>&1; } 2> $$log.time; status=$$?; \
	  read -r real user system < $$log.time; rm -f $$log.time; \
	  if [ $$status -eq 0 ]; then echo "passed $$1 $$real $$((user + system))" >> $(CI_LOGS)/results; \
	    echo "ci: $$1 passed ($$real s, $$((user + system)) s of CPU)"; \
	  else echo "failed $$1 $$real $$((user + system))" >> $(CI_LOGS)/results; \
	    printf '%s\n' "ci: $$1 FAILED ($$real s), the end of $$log:" "$$(tail -n 20 $$log | sed 's/^/    /')"; fi; \
	}; \
	run_lane() { \
	  local lane=$$1 begin=$$(date +%s); shift; \
	  for step in "$$@"; do run_step $$step; done; \
	  echo "ci: lane $$lane done in $$(($$(date +%s) - begin)) s"; \
	}; \
	run_step cases-check; \
	if $(MAKE) --no-print-directory -j 3 metal-src b-src se-src > $(CI_LOGS)/copies.log 2>&1; then \
	  $(foreach lane,$(CI_LANES),echo "ci: lane $(lane): $(CI_LANE_$(lane))";) \
	  $(foreach lane,$(CI_LANES),run_lane $(lane) $(CI_LANE_$(lane)) &) wait; \
	else \
	  copies=1; \
	  printf '%s\n' "ci: the revisions' copies of the tree FAILED, so the steps run one after another:" \
	    "$$(tail -n 20 $(CI_LOGS)/copies.log | sed 's/^/    /')"; \
	  run_lane all $(filter-out cases-check,$(CI_STEPS)); \
	fi; \
	passed=$$(grep -c '^passed' $(CI_LOGS)/results); failed=$$(grep -c '^failed' $(CI_LOGS)/results); \
	echo "ci: $$passed passed, $$failed failed of $(words $(CI_STEPS)) steps in $$(($$(date +%s) - start)) s"; \
	test $$copies -eq 0 && test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

# Scan shift through every chain of the netlist stitched after global placement, or of the routed
# netlist with SCAN_NETLIST=$(FINAL).v
SCAN_NETLIST ?= $(FLOW)/global.v
scan-shift: $(FLOW)/global.def
	@mkdir -p $(SIM_OUT)
	grep '^scan: chain [0-9]* of' $(FLOW)/global.log | awk '{ printf "%x\n", $$5 }' > $(SIM_OUT)/chain_lengths.hex
	test -s $(SIM_OUT)/chain_lengths.hex
	cd $(SIM_OUT) && $(SIMULATE_NETLIST) $(KIT_MODELS) $(abspath $(SCAN_NETLIST)) $(abspath tests/scan_shift_tb.sv) --top scan_shift_tb +lengths=chain_lengths.hex > scan_shift.log 2>&1 || (tail -20 scan_shift.log; false)
	grep -q "SCAN PASS" $(SIM_OUT)/scan_shift.log && grep "SCAN PASS" $(SIM_OUT)/scan_shift.log

# The frozen-supply check of the ECO, seen to fail on damaged copies of a layout
.PHONY: frozen-supply-test
frozen-supply-test: $(FLOW)/global.def
	tests/check_frozen_supply_damaged.sh $(FLOW)/global.def

# Every SRAM input pin comes from a flip-flop without reset or a constant
SRAM_PIN_NETLIST ?= $(FLOW)/synth/$(DESIGN).v
check-sram-pins: $(SRAM_PIN_NETLIST)
	python3 scripts/check_sram_pins.py $(SRAM_PIN_NETLIST)

# Hand-off views of each revision: GDS, abstract LEF, Liberty at three corners (one session a
# corner), netlist, SPEF by corner and SDC by mode, each read back by scripts/check_views.py
# against the routed DEF. The logs stay beside each folder, which holds the views alone.
VIEW_CORNERS := slow typ fast
VIEWS := build/views
.PHONY: views views-base views-eco views-metal views-b
views: views-base views-eco views-metal views-b views-se
views-base: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/base/$(DESIGN)_$(corner).lib)
	python3 scripts/check_views.py --views $(VIEWS)/base --rtl rtl/$(DESIGN).sv --top $(DESIGN) --def $(FINAL).def
views-eco: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/eco/$(DESIGN)_$(corner).lib)
	python3 scripts/check_views.py --views $(VIEWS)/eco --rtl rtl/$(DESIGN).sv --top $(DESIGN) --def $(ECO_LAST).def
views-metal: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/metal/$(DESIGN)_$(corner).lib)
	python3 scripts/check_views.py --views $(VIEWS)/metal --rtl $(METAL_SRC)/rtl/$(DESIGN).sv --top $(DESIGN) --def $(METAL_LAST).def
views-b: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/b/$(DESIGN)_$(corner).lib)
	python3 scripts/check_views.py --views $(VIEWS)/b --rtl $(B_SRC)/rtl/$(DESIGN).sv --top $(DESIGN) --def $(B)/flow/final/$(DESIGN).def
# The read-back check, seen to fail on damaged copies of the base's views
.PHONY: views-test
views-test: views-base
	tests/check_views_damaged.sh $(VIEWS)/base $(FINAL).def

$(VIEWS)/base/$(DESIGN)_%.lib: $(FINAL).gds flow/views.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	VIEW_SOURCE=$(FLOW)/final VIEW_OUT=$(@D) VIEW_PERIOD=7.692 VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/base_$*.log 2>&1 || (tail -20 $(VIEWS)/base_$*.log; false)
$(VIEWS)/eco/$(DESIGN)_%.lib: $(ECO_LAST).gds flow/views.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	VIEW_SOURCE=$(dir $(ECO_LAST)) VIEW_OUT=$(@D) VIEW_PERIOD=7.326 VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/eco_$*.log 2>&1 || (tail -20 $(VIEWS)/eco_$*.log; false)

$(VIEWS)/metal/$(DESIGN)_%.lib: $(METAL_LAST).gds flow/views.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	VIEW_SOURCE=$(METAL_ROUND) VIEW_OUT=$(@D) VIEW_PERIOD=7.326 VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/metal_$*.log 2>&1 || (tail -20 $(VIEWS)/metal_$*.log; false)

$(VIEWS)/b/$(DESIGN)_%.lib: $(B)/flow/final/$(DESIGN).gds flow/views.tcl constraints/func.sdc constraints/func_b.sdc constraints/shift.sdc constraints/shift_b.sdc
	@mkdir -p $(@D)
	VIEW_SOURCE=$(B)/flow/final VIEW_OUT=$(@D) VIEW_PERIOD=$(B_PERIOD) VIEW_PRELUDE="set core_setup_uncertainty 0.18462; set crossing_bound 6.1" \
	  VIEW_SHIFT_SDC=constraints/shift_b.sdc FLOW_SETTINGS=flow/settings_b.tcl VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/b_$*.log 2>&1 || (tail -20 $(VIEWS)/b_$*.log; false)

# Ten worst setup endpoints by group at the slow corner, on the parasitics of the last whole
# sign-off run of each revision
.PHONY: worst-endpoints
worst-endpoints:
	@mkdir -p build/window
	WORST_DB=$(FINAL).odb WORST_SPEF=build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef WORST_PERIOD=7.692 \
	  $(LAYOUT) flow/worst_endpoints.tcl > build/window/worst_base.log 2>&1 || (tail -20 build/window/worst_base.log; false)
	WORST_DB=$(ECO_LAST).odb WORST_SPEF=build/signoff/$(DESIGN)_eco/parasitics/slow_1p08V_125C.spef WORST_PERIOD=7.326 \
	  $(LAYOUT) flow/worst_endpoints.tcl > build/window/worst_eco.log 2>&1 || (tail -20 build/window/worst_eco.log; false)
	grep -h '^worst:' build/window/worst_base.log build/window/worst_eco.log

# Clock tree and slack of the base design at 136.5 MHz, ahead of the timing ECO. With STAGE=tree
# (the tree as built) or STAGE=cts (its repaired placement, before routing), flow/tree_check.tcl
# times the placement at 7.326 ns, and with STAGE=final the routed base on the parasitics of its
# last whole sign-off, or with PARASITICS= on the final stage's own extraction. Without STAGE, the sign-off times the routed design with the 7.326 ns
# functional SDC in place of the 130 MHz one.
.PHONY: eco-clock-check
ifdef STAGE
eco-clock-check: $(FLOW)/cts.def flow/tree_check.tcl flow/tree_report.tcl
	$(STAGE_ENV) CHECK_STAGE=$(STAGE) CHECK_PARASITICS=$(PARASITICS) $(LAYOUT) flow/tree_check.tcl > $(FLOW)/tree_check_$(STAGE).log 2>&1 \
	  || (grep -E '^tree' $(FLOW)/tree_check_$(STAGE).log; tail -5 $(FLOW)/tree_check_$(STAGE).log; false)
	grep -E '^tree' $(FLOW)/tree_check_$(STAGE).log
else
eco-clock-check: $(FINAL).gds
	@mkdir -p build/eco_clock
	sed 's#constraints/func.sdc#constraints/func_eco.sdc#' signoff/$(DESIGN).toml > build/eco_clock/$(DESIGN).toml
	grep -q 'constraints/func_eco.sdc' build/eco_clock/$(DESIGN).toml
	signoff run build/eco_clock/$(DESIGN).toml -D flow=$(FLOW) --only clocks,slack --out build/signoff/eco_clock
endif

# Power of the clock-gating measures against release 1.0, whose sign-off outputs (power and
# activity tables, report and routed netlist of each revision) stand in build/reference/1.0 and
# build/reference/1.0_eco, copied from a make signoff on a checkout of commit 010d3ce
REFERENCE := build/reference/1.0
.PHONY: power-budget power-tables power-table-test power-budget-test
power-budget:
	python3 scripts/power_budget.py --table $(REFERENCE)/instances.tsv --activity $(REFERENCE)/activity.tcl \
	  --netlist $(REFERENCE)/$(DESIGN).v --label "the sign-off of release 1.0 at 130 MHz" > doc/power_budget.rst
	python3 scripts/power_table.py --table 1.0=$(REFERENCE)/instances.tsv --netlist $(REFERENCE)/$(DESIGN).v \
	  --report 1.0=$(REFERENCE)/report.json --out doc/power_1.0.rst
# Each revision's power beside the release before: release 1.1 beside 1.0 from the copies of
# both sign-offs, and the last whole sign-off beside release 1.1
power-tables:
	python3 scripts/power_table.py --table 1.0=$(REFERENCE)/instances.tsv --netlist $(REFERENCE)/$(DESIGN).v \
	  --report 1.0=$(REFERENCE)/report.json --table 1.1=$(RUN12)/instances.tsv \
	  --netlist $(RUN12)/$(DESIGN).v --report 1.1=$(RUN12)/report.json --out runs/power_base.rst
	python3 scripts/power_table.py --table 1.0=$(REFERENCE)_eco/instances.tsv --netlist $(REFERENCE)_eco/$(DESIGN).v \
	  --report 1.0=$(REFERENCE)_eco/report.json --table 1.1=$(RUN12)_eco/instances.tsv \
	  --netlist $(RUN12)_eco/$(DESIGN).v --report 1.1=$(RUN12)_eco/report.json --out runs/power_eco.rst
	python3 scripts/power_measured.py --before $(REFERENCE)/instances.tsv --after $(RUN12)/instances.tsv \
	  --budget doc/power_budget.rst --label "the base against release 1.0 at 130 MHz" > runs/power_measured.rst
	python3 scripts/power_table.py --table 1.1=$(RUN12)/instances.tsv --netlist $(RUN12)/$(DESIGN).v \
	  --report 1.1=$(RUN12)/report.json --table 1.2=build/signoff/$(DESIGN)/power/instances.tsv \
	  --netlist $(FINAL).v --report 1.2=build/signoff/$(DESIGN)/report.json --out runs/power_base_1_2.rst
	python3 scripts/power_table.py --table 1.1=$(RUN12)_eco/instances.tsv --netlist $(RUN12)_eco/$(DESIGN).v \
	  --report 1.1=$(RUN12)_eco/report.json --table 1.2=build/signoff/$(DESIGN)_eco/power/instances.tsv \
	  --netlist $(ECO_LAST).v --report 1.2=build/signoff/$(DESIGN)_eco/report.json --out runs/power_eco_1_2.rst
	python3 scripts/spare_power.py --table build/signoff/$(DESIGN)/power/instances.tsv --netlist $(FINAL).v \
	  --label "the base at 130 MHz" > runs/spare_power_base.txt
	python3 scripts/spare_power.py --table build/signoff/$(DESIGN)_eco/power/instances.tsv --netlist $(ECO_LAST).v \
	  --label "the ECO revision at 136.5 MHz" > runs/spare_power_eco.txt
power-table-test:
	tests/power_table_bad_input.sh
power-budget-test:
	tests/power_budget_bad_input.sh
	tests/power_measured_bad_input.sh

# Area by class and unit of each release, and the area budget of run 12, the base of release 1.1.
# Its sign-off outputs and stage DEFs stand in build/reference/1.1, copied from a make signoff on a
# checkout of commit f7faf16.
RUN12 := build/reference/1.1
AREA_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
.PHONY: area-tables area-budget area-test
area-budget:
	python3 scripts/area_budget.py --table $(RUN12)/instances.tsv --netlist $(RUN12)/$(DESIGN).v \
	  --report $(RUN12)/report.json $(foreach stage,global detail cts route closure,--def $(stage)=$(RUN12)/$(stage).def) \
	  $(AREA_LEFS) --label "run 12, the base revision of release 1.1 at 130 MHz" --out doc/area_budget.rst
area-tables:
	python3 scripts/area_table.py --table 1.1=$(RUN12)/instances.tsv --netlist 1.1=$(RUN12)/$(DESIGN).v \
	  --report 1.1=$(RUN12)/report.json --table 1.2=build/signoff/$(DESIGN)/power/instances.tsv \
	  --netlist 1.2=$(FINAL).v --report 1.2=build/signoff/$(DESIGN)/report.json $(AREA_LEFS) --out runs/area_base.rst
	python3 scripts/area_table.py --table 1.1=$(RUN12)_eco/instances.tsv --netlist 1.1=$(RUN12)_eco/$(DESIGN).v \
	  --report 1.1=$(RUN12)_eco/report.json --table 1.2=build/signoff/$(DESIGN)_eco/power/instances.tsv \
	  --netlist 1.2=$(ECO_LAST).v --report 1.2=build/signoff/$(DESIGN)_eco/report.json $(AREA_LEFS) --out runs/area_eco.rst
area-test:
	tests/area_table_bad_input.sh
	tests/area_budget_bad_input.sh

# Enable slack of every clock gate, setup at the slow corner and hold at the fast corner, on the
# sign-off's parasitics of each revision's last whole run
.PHONY: gate-slack
gate-slack:
	@mkdir -p build/window
	@for revision in base eco; do \
	  if [ $$revision = base ]; then db=$(FINAL).odb; period=7.692; run=$(DESIGN); \
	  else db=$(ECO_LAST).odb; period=7.326; run=$(DESIGN)_eco; fi; \
	  for corner in slow fast; do \
	    spef=build/signoff/$$run/parasitics/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	    GATE_DB=$$db GATE_CORNER=$$corner GATE_SPEF=$$spef GATE_PERIOD=$$period \
	      $(LAYOUT) flow/gate_slack.tcl > build/window/gate_$${revision}_$$corner.log 2>&1 \
	      || { tail -20 build/window/gate_$${revision}_$$corner.log; exit 1; }; \
	    grep '^gate slack' build/window/gate_$${revision}_$$corner.log | sed "s/^/$$revision /"; \
	  done; \
	done

# The tree check, seen to fail on the repaired placement timed at 6.5 ns
.PHONY: tree-check-test
tree-check-test: $(FLOW)/cts.def
	@mkdir -p build/tree_check
	printf 'set core_period 6.5\nsource constraints/func.sdc\n' > build/tree_check/fast.sdc
	if $(STAGE_ENV) CHECK_STAGE=cts CHECK_SDC=build/tree_check/fast.sdc $(LAYOUT) flow/tree_check.tcl > build/tree_check/fast.log 2>&1; then \
	  echo "tree check passed a placement that misses 6.5 ns"; false; fi
	grep 'tree check: FAIL converter outputs miss setup' build/tree_check/fast.log

# Window of each converter output on the sign-off's parasitics of the last whole run: setup at
# the slow corner in function at WINDOW_PERIOD, against scan-shift hold at the fast corner
WINDOW_PERIOD ?= 7.326
PARASITICS := build/signoff/$(DESIGN)/parasitics
.PHONY: output-window
output-window:
	@mkdir -p build/window
	FLOW_OUT=$(FLOW) WINDOW_CORNER=slow WINDOW_SDC=constraints/func.sdc WINDOW_PERIOD=$(WINDOW_PERIOD) WINDOW_SPEF=$(PARASITICS)/slow_1p08V_125C.spef $(LAYOUT) flow/output_window.tcl > build/window/setup.log 2>&1 || (tail -20 build/window/setup.log; false)
	FLOW_OUT=$(FLOW) WINDOW_CORNER=fast WINDOW_SDC=constraints/shift.sdc WINDOW_SPEF=$(PARASITICS)/fast_1p32V_m40C.spef $(LAYOUT) flow/output_window.tcl > build/window/hold.log 2>&1 || (tail -20 build/window/hold.log; false)
	python3 scripts/output_window.py build/window/setup.log build/window/hold.log | tee build/window/window.txt

# Metal revision (release 1.3): the missed-word flags and the IDENTITY revision on spare cells of
# the released 136.5 MHz database. The RTL, model, bench and case changes are eco/missed_flags.patch,
# applied to a copy of the tree under build/metal/src, whose design.json names the copy's files.

.PHONY: metal-src metal-synth metal-reference metal-start metal metal-cases-check metal-bench metal-signoff metal-used
metal-src: $(METAL_SRC)/design.json
$(METAL_SRC)/design.json: $(METAL_PATCH) design.json $(RTL) tb/passband_emulator_tb.sv $(wildcard model/*.py) $(CASE_FILES) scripts/relocate_design.py
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb model design.json $(METAL_SRC)/
	cp -r tests/cases $(METAL_SRC)/tests/
	rm -f $(METAL_SRC)/tb/pending
	patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $(METAL_PATCH)
	python3 scripts/relocate_design.py $(METAL_SRC)

# The patched cases must be what the patched model writes
metal-cases-check: $(METAL_SRC)/design.json
	rm -rf $(METAL)/cases_check && mkdir -p $(METAL)/cases_check/tests
	cp -r $(METAL_SRC)/model $(METAL)/cases_check/
	cd $(METAL)/cases_check && python3 model/generate_cases.py > /dev/null
	diff -r $(METAL_SRC)/tests/cases $(METAL)/cases_check/tests/cases

# Synthesis of the patched RTL, by the flow's own synthesis step
metal-synth: $(METAL)/synth/$(DESIGN).v
$(METAL)/synth/$(DESIGN).v: $(METAL_SRC)/design.json tools/synth.tcl constraints/func.sdc
	rm -rf $(METAL)/synth
	mkdir -p $(METAL)/synth/rtl
	cp $(METAL_RTL) $(METAL)/synth/rtl/
	$(SYNTHESIZE) $(DESIGN) $(METAL)/synth constraints/func.sdc $(addprefix $(METAL)/synth/rtl/,$(notdir $(RTL))) > $(METAL)/synth.log 2>&1 || (tail -20 $(METAL)/synth.log; false)

# The patched netlist with its flags held at 0 equals release 1.2's at every compare point but the
# IDENTITY revision bit, so synthesis rebuilt nothing outside the changed logic.
metal-reference: $(METAL)/reference/pass
$(METAL)/reference/pass: $(METAL)/synth/$(DESIGN).v $(FLOW)/synth/$(DESIGN).v scripts/neutral_flags.py tools/eqcheck_expected.py
	rm -f $@
	python3 scripts/neutral_flags.py $(METAL)/synth/$(DESIGN).v $(METAL)/neutral.v
	$(PROVE_NETLISTS) $(METAL)/reference $(FLOW)/synth/$(DESIGN).v $(METAL)/neutral.v || true
	$(EXPECTED_DIFFERENCES) $(METAL)/reference/report.json --differs 'u_loader.acknowledge_rdata[0]$$_DFF_P_:data'
	touch $@

# The start database: the base and the 136.5 MHz revision as released, by their DEFs' checksums
metal-start: $(METAL)/start.pass
$(METAL)/start.pass: $(ECO_LAST).def eco/release_1_7_start.sha256
	sha256sum -c eco/release_1_7_start.sha256
	@mkdir -p $(@D)
	touch $@

# The round: tap candidates by function, their arrivals and the holding register's input slack at
# both corners, the plan, then the change in metal
metal: $(METAL_LAST).gds
$(METAL)/roles.tsv: $(METAL)/start.pass eco/missed_flags_plan.py
	python3 eco/missed_flags_plan.py --netlist $(ECO_LAST).v --def $(ECO_LAST).def --liberty $(METAL_LIBERTY) --roles $@
$(METAL)/arrivals.tsv: $(METAL)/roles.tsv eco/missed_flags_paths.tcl eco/eco.tcl
	@mkdir -p $(METAL)/paths
	FLOW_OUT=$(FLOW) ECO_START=$(ECO_LAST).odb ECO_OUT=$(METAL)/paths ECO_SDC=constraints/func_eco.sdc ECO_SPEF=$(ECO_LAST) \
	  MISSED_ROLES=$< MISSED_ARRIVALS=$@.new MISSED_INPUTS=$(METAL)/inputs.tsv \
	  $(LAYOUT) eco/missed_flags_paths.tcl > $(METAL)/paths.log 2>&1 || (tail -20 $(METAL)/paths.log; false)
	mv $@.new $@
$(METAL)/plan.tsv: $(METAL)/arrivals.tsv eco/missed_flags_plan.py
	python3 eco/missed_flags_plan.py --netlist $(ECO_LAST).v --def $(ECO_LAST).def --liberty $(METAL_LIBERTY) \
	  --roles $(METAL)/plan_roles.tsv --arrivals $< --inputs $(METAL)/inputs.tsv --out $@.new --used $(METAL)/used.tsv > $(METAL)/plan.log
	mv $@.new $@
	grep -v '^plan: spare' $(METAL)/plan.log
# The round in three sessions: the connections, the routes of the changed nets alone on a copy that
# holds every other net as special wiring, and the spliced layout read back and written out
METAL_ROUND_ENV = FLOW_OUT=$(FLOW) ECO_START=$(ECO_LAST).odb ECO_OUT=$(METAL_ROUND) ECO_SDC=constraints/func_eco.sdc ECO_SPEF=$(ECO_LAST)
$(METAL_LAST).def: $(METAL)/plan.tsv eco/missed_flags.tcl eco/missed_flags_route.tcl eco/missed_flags_close.tcl \
    eco/hold_wires.py eco/splice_routes.py eco/eco.tcl flow/parasitics.tcl
	rm -rf $(METAL_ROUND) && mkdir -p $(METAL_ROUND)
	$(METAL_ROUND_ENV) MISSED_PLAN=$< MISSED_USED=$(METAL)/used.tsv $(LAYOUT) eco/missed_flags.tcl > $(METAL)/round_edit.log 2>&1 \
	  || (tail -20 $(METAL)/round_edit.log; false)
	python3 eco/hold_wires.py --def $(METAL_ROUND)/edited.def --changed $(METAL_ROUND)/changed_nets.txt \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(METAL_ROUND)/held.def
	$(METAL_ROUND_ENV) MISSED_HELD=$(METAL_ROUND)/held.def $(LAYOUT) eco/missed_flags_route.tcl > $(METAL)/round_route.log 2>&1 \
	  || (tail -20 $(METAL)/round_route.log; false)
	python3 scripts/check_route_report.py $(METAL_ROUND)/route_drc.rpt
	python3 eco/splice_routes.py --edited $(METAL_ROUND)/edited.def --routed $(METAL_ROUND)/routed.def \
	  --changed $(METAL_ROUND)/changed_nets.txt --out $(METAL_ROUND)/spliced.def
	$(METAL_ROUND_ENV) MISSED_SPLICED=$(METAL_ROUND)/spliced.def $(LAYOUT) eco/missed_flags_close.tcl > $(METAL)/round_close.log 2>&1 \
	  || (tail -20 $(METAL)/round_close.log; false)
	@if grep -E '$(LAYOUT_ERRORS)' $(METAL)/round_edit.log $(METAL)/round_close.log; then echo "metal: the constraints name or cover nothing above"; false; fi
	@grep -h '^metal:' $(METAL)/round_edit.log $(METAL)/round_route.log $(METAL)/round_close.log
$(METAL_LAST).gds: $(METAL_LAST).def scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $< --top $(DESIGN) --out $@ --macros $(MACROS) > $(METAL)/gds.log 2>&1 || (tail -20 $(METAL)/gds.log; false)

# The spares that the round used, and the rest still as placed
metal-used: $(METAL_LAST).def
	$(CHECK_SPARES) --def $(METAL_LAST).def --stage metal --used $(METAL_ROUND)/used_spares.txt

# The planner's search by function, and the check of expected netlist differences, each seen to
# fail on damaged inputs
.PHONY: missed-plan-test expected-differences-test route-report-test
# The router report check of the ECO and metal rounds, on made-up reports
route-report-test:
	tests/route_report_bad_input.sh
missed-plan-test: $(FLOW)/global.def
	tests/missed_plan_bad_input.sh $(FLOW)/global.v $(FLOW)/global.def $(METAL_LIBERTY)
expected-differences-test:
	tests/expected_differences_bad_input.sh

# The metal revision's own bench, coverage and mutants on the patched copy
metal-bench: $(METAL_SRC)/design.json
	signoff run signoff/$(DESIGN)_metal.toml --only design,bench,coverage,mutants --out build/signoff/metal_bench

# Setup and hold of every path through the round's nets, each corner and mode in a session of its
# own, on the parasitics of the metal revision's last whole sign-off
METAL_PARASITICS := build/signoff/$(DESIGN)_metal/parasitics
.PHONY: metal-slack
metal-slack:
	@mkdir -p $(METAL)/slack
	@for sdc in func_eco shift; do for corner in slow fast; do \
	  spef=$(METAL_PARASITICS)/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	  SLACK_DB=$(METAL_LAST).odb SLACK_CORNER=$$corner SLACK_SDC=constraints/$$sdc.sdc SLACK_SPEF=$$spef \
	    $(LAYOUT) eco/missed_flags_slack.tcl > $(METAL)/slack/$${sdc}_$$corner.log 2>&1 \
	    || { tail -20 $(METAL)/slack/$${sdc}_$$corner.log; exit 1; }; \
	  grep 'worst' $(METAL)/slack/$${sdc}_$$corner.log; \
	done; done

# The round's changes by metal and via layer against the released 136.5 MHz database, its own nets
# apart from any neighbour that the router moved
.PHONY: metal-layers
metal-layers: $(METAL_LAST).def scripts/metal_diff.py
	python3 scripts/metal_diff.py --before $(ECO_LAST).def --after $(METAL_LAST).def --changed-file $(METAL_ROUND)/changed_nets.txt \
	  --rst $(METAL_ROUND)/metal_diff.rst > $(METAL_ROUND)/metal_diff.txt; status=$$?; cat $(METAL_ROUND)/metal_diff.txt; exit $$status

# The metal revision with its used spares and new wires marked, drawn from its GDS
.PHONY: metal-picture
metal-picture: $(METAL)/spares.png
$(METAL)/spares.png: $(METAL_LAST).gds scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(METAL_LAST).gds --def $(METAL_LAST).def --top $(DESIGN) --out $@ \
	  --used $(METAL_ROUND)/used_spares.txt --nets $(METAL_ROUND)/changed_nets.txt --width 600

# Routed length of each of the round's new nets, by layer
.PHONY: metal-nets
metal-nets: $(METAL_LAST).def scripts/net_lengths.py
	python3 scripts/net_lengths.py --def $(METAL_LAST).def --pattern 'missed_.*' | tee $(METAL_ROUND)/net_lengths.rst

# Instances whose pins the round moved to another net, spares and base cells
.PHONY: metal-touched
metal-touched: $(METAL_LAST).def scripts/touched_instances.py
	python3 scripts/touched_instances.py --before $(ECO_LAST).def --after $(METAL_LAST).def | tee $(METAL_ROUND)/touched.txt

# Revision B (release 1.4): release 1.3's function laid out afresh at 162.5 MHz. Its sources are a
# copy of the tree with eco/missed_flags.patch applied and the whole modules of rev_b/ laid over
# it; its flow runs the rules above on that copy, with its own constraints and settings.
B_CHANGES := $(shell find rev_b -type f 2>/dev/null | sort)
B_VARIABLES := FLOW=$(B)/flow DESIGN_JSON=$(B_SRC)/design.json FUNC_SDC=constraints/func_b.sdc \
  SHIFT_SDC=constraints/shift_b.sdc TREE_SDC=constraints/func_b.sdc FLOW_SETTINGS=flow/settings_b.tcl \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_b.toml SIM_OUT=$(B)/sim
B_MAKE = $(MAKE) --no-print-directory $(B_VARIABLES)

.PHONY: b-src b-changes-test
b-src: $(B_SRC)/design.json
$(B_SRC)/design.json: $(METAL_PATCH) design.json $(RTL) tb/passband_emulator_tb.sv $(wildcard model/*.py) $(CASE_FILES) \
    $(B_CHANGES) scripts/relocate_design.py scripts/check_revision_changes.py flow/settings_b.tcl constraints/func_b.sdc constraints/shift_b.sdc
	rm -rf $(B)/patched $(B_SRC) && mkdir -p $(B)/patched/tests
	cp -r rtl tb model design.json $(B)/patched/
	cp -r tests/cases $(B)/patched/tests/
	rm -f $(B)/patched/tb/pending
	patch -d $(B)/patched -p1 -s --no-backup-if-mismatch < $(METAL_PATCH)
	cp -r $(B)/patched $(B_SRC)
	python3 scripts/check_revision_changes.py --changes rev_b --patched $(B)/patched --revision $(B_SRC) --apply
	python3 scripts/relocate_design.py $(B_SRC) --period $(B_PERIOD) --flow-config flow/settings_b.tcl \
	  --sdc constraints/func_b.sdc constraints/shift_b.sdc

# The check that revision B's own changes touch RTL alone, seen to fail on bad inputs
b-changes-test:
	tests/revision_changes_bad_input.sh

# Failing setup endpoints of a placed or routed stage by path class, at the slow corner in function:
# make b-path-classes CLASS_STAGE=detail (placement, ideal clocks) or cts (tree built)
CLASS_STAGE ?= detail
CLASS_SLACK_MAX ?= 0.0
CLASS_SRAM_LEAD ?= 0
# A tag keeps a what-if's report apart from the stage's own
CLASS_TAG ?=
.PHONY: path-classes path-classes-test
path-classes: $(FLOW)/$(CLASS_STAGE).def flow/path_classes.tcl scripts/path_classes.py
	@mkdir -p $(FLOW)/classes
	FLOW_OUT=$(FLOW) CLASS_DB=$(FLOW)/$(CLASS_STAGE).odb CLASS_SDC=$(FUNC_SDC) CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) CLASS_SRAM_LEAD=$(CLASS_SRAM_LEAD) CLASS_REPORT=$(FLOW)/classes/$(CLASS_STAGE)$(CLASS_TAG).rpt \
	  CLASS_TREE=$(if $(filter detail global,$(CLASS_STAGE)),0,1) FLOW_THREADS=$(THREADS) $(LAYOUT) flow/path_classes.tcl \
	  > $(FLOW)/classes/$(CLASS_STAGE)$(CLASS_TAG).log 2>&1 || (tail -20 $(FLOW)/classes/$(CLASS_STAGE)$(CLASS_TAG).log; false)
	grep -E '^(wns|tns)' $(FLOW)/classes/$(CLASS_STAGE)$(CLASS_TAG).log
	python3 scripts/path_classes.py $(FLOW)/classes/$(CLASS_STAGE)$(CLASS_TAG).rpt --label "$(FLOW), $(CLASS_STAGE) stage$(CLASS_TAG)" --slack-max $(CLASS_SLACK_MAX) | tee $(FLOW)/classes/$(CLASS_STAGE)$(CLASS_TAG).txt
# Placement density by floorplan region and as a map, of the global (default) or detailed placement
DENSITY_STAGE ?= global
.PHONY: density-map density-map-test
density-map-test:
	tests/density_map_bad_input.sh
density-map: $(FLOW)/$(DENSITY_STAGE).def scripts/density_map.py
	python3 scripts/density_map.py --def $(FLOW)/$(DENSITY_STAGE).def --macro-masters $(MACROS) \
	  --png $(FLOW)/density_$(DENSITY_STAGE).png --label "$(FLOW), $(DENSITY_STAGE) stage" | tee $(FLOW)/density_$(DENSITY_STAGE).txt

path-classes-test:
	tests/path_classes_bad_input.sh

# Revision B on the parasitics of its last whole sign-off: the ten worst setup endpoints by group,
# setup and hold at the SRAM input pins by class at each corner (one session a corner), and the
# tree check on the routed design
B_PARASITICS := build/signoff/$(DESIGN)_b/parasitics
.PHONY: b-routed-figures
b-routed-figures:
	@mkdir -p $(B)/figures
	WORST_DB=$(B)/flow/final/$(DESIGN).odb WORST_SPEF=$(B_PARASITICS)/slow_1p08V_125C.spef WORST_PERIOD=$(B_PERIOD) \
	  WORST_SDC=constraints/func_b.sdc FLOW_SETTINGS=flow/settings_b.tcl $(LAYOUT) flow/worst_endpoints.tcl > $(B)/figures/worst.log 2>&1 \
	  || (tail -20 $(B)/figures/worst.log; false)
	@for corner in slow fast; do \
	  spef=$(B_PARASITICS)/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	  SRAM_DB=$(B)/flow/final/$(DESIGN).odb SRAM_SDC=constraints/func_b.sdc SRAM_CORNER=$$corner SRAM_SPEF=$$spef \
	    FLOW_SETTINGS=flow/settings_b.tcl $(LAYOUT) flow/sram_pin_slack.tcl > $(B)/figures/sram_$$corner.log 2>&1 \
	    || { tail -20 $(B)/figures/sram_$$corner.log; exit 1; }; \
	  PORT_DB=$(B)/flow/final/$(DESIGN).odb PORT_SDC=constraints/func_b.sdc PORT_CORNER=$$corner PORT_SPEF=$$spef \
	    FLOW_SETTINGS=flow/settings_b.tcl $(LAYOUT) flow/port_slack.tcl > $(B)/figures/ports_$$corner.log 2>&1 \
	    || { tail -20 $(B)/figures/ports_$$corner.log; exit 1; }; \
	done
	grep -h '^ports:' $(B)/figures/ports_slow.log $(B)/figures/ports_fast.log | tee $(B)/figures/ports.txt
	$(B_MAKE) eco-clock-check STAGE=final PARASITICS=$(B_PARASITICS)
	grep -h '^worst:' $(B)/figures/worst.log | tee $(B)/figures/worst.txt
	grep -h '^sram:' $(B)/figures/sram_slow.log $(B)/figures/sram_fast.log > $(B)/figures/sram.txt

# Revision B's power and energy per cycle by class and unit against the metal revision's, from
# run 22's sign-off outputs (power table, report and routed netlist), which stand in
# build/reference/1.3_metal, copied from a make signoff on a checkout of commit ae68b93
RUN22 := build/reference/1.3_metal
.PHONY: power-table-b
power-table-b:
	python3 scripts/power_table.py --energy --table 1.3=$(RUN22)/instances.tsv --netlist $(RUN22)/$(DESIGN).v \
	  --report 1.3=$(RUN22)/report.json --table B=build/signoff/$(DESIGN)_b/power/instances.tsv \
	  --netlist $(B)/flow/final/$(DESIGN).v --report B=build/signoff/$(DESIGN)_b/report.json --out runs/power_b.rst

# The derivative's power and energy per cycle by class and unit beside the metal revision's, from
# the sign-off outputs of run 22 above and of run 34 (power table, activity, report and routed
# netlist), which stand in build/reference/1.5_se, copied from the make signoff-se of the layout
# of runs 33 to 35 (DEF SHA-256 in eco/release_1_5.sha256). The derivative's tables against run
# 34 are written from its last sign-off.
RUN34 := build/reference/1.5_se
.PHONY: power-table-se power-table-se-rebuilt
power-table-se:
	python3 scripts/power_table.py --energy --table 1.3=$(RUN22)/instances.tsv --netlist $(RUN22)/$(DESIGN).v \
	  --report 1.3=$(RUN22)/report.json --table SE=$(RUN34)/instances.tsv \
	  --netlist $(RUN34)/$(DESIGN).v --report SE=$(RUN34)/report.json --out runs/power_se.rst
power-table-se-rebuilt:
	python3 scripts/power_table.py --energy --table 1.5=$(RUN34)/instances.tsv --netlist $(RUN34)/$(DESIGN).v \
	  --report 1.5=$(RUN34)/report.json --table 1.6=build/signoff/$(DESIGN)_se/power/instances.tsv \
	  --netlist $(SE)/flow/final/$(DESIGN).v --report 1.6=build/signoff/$(DESIGN)_se/report.json --out runs/power_se_1_6.rst
	python3 scripts/area_table.py --table 1.5=$(RUN34)/instances.tsv --netlist 1.5=$(RUN34)/$(DESIGN).v \
	  --report 1.5=$(RUN34)/report.json --table 1.6=build/signoff/$(DESIGN)_se/power/instances.tsv \
	  --netlist 1.6=$(SE)/flow/final/$(DESIGN).v --report 1.6=build/signoff/$(DESIGN)_se/report.json \
	  $(AREA_LEFS) --out runs/area_se_1_6.rst

# The derivative's flip-flops clocked straight from clk_core, by register group, and its clock gates
# by open duty on the workload, for run 34 and the last sign-off
.PHONY: free-running-se free-running-se-rebuilt free-running-test
free-running-se:
	python3 scripts/free_running.py --table $(RUN34)/instances.tsv --netlist $(RUN34)/$(DESIGN).v \
	  --activity $(RUN34)/activity.tcl --other-clock hclk --label "run 34" > runs/free_running_se.rst
free-running-se-rebuilt:
	python3 scripts/free_running.py --table build/signoff/$(DESIGN)_se/power/instances.tsv --netlist $(SE)/flow/final/$(DESIGN).v \
	  --activity build/signoff/$(DESIGN)_se/activity/activity.tcl --other-clock hclk --label "release 1.6" > runs/free_running_se_1_6.rst
free-running-test:
	tests/free_running_bad_input.sh

# Revision B's lock, design, bench, coverage and mutants on its copy of the tree
.PHONY: b-bench-check
b-bench-check: $(B_SRC)/design.json
	signoff run signoff/$(DESIGN)_b.toml --only lock,design,bench,coverage,mutants --out build/signoff/b_bench

# Revision B through the sign-off command and the project's own checks, as the base's
.PHONY: signoff-b
signoff-b: $(B_SRC)/design.json
	@failed=0; \
	$(B_MAKE) gds || failed=1; \
	python3 scripts/check_revision_changes.py --changes rev_b --patched $(B)/patched --revision $(B_SRC) || failed=1; \
	$(B_MAKE) signoff-b-checks || failed=1; \
	signoff run signoff/$(DESIGN)_b.toml -D flow=$(B)/flow $(RECORD) --out build/signoff/$(DESIGN)_b || failed=1; \
	exit $$failed

# The project's own checks of a revision laid out by the rules above (run through B_MAKE)
.PHONY: signoff-b-checks
signoff-b-checks: $(FINAL).gds
	@failed=0; \
	FLOW_SETTINGS=$(FLOW_SETTINGS) python3 scripts/check_floorplan.py --def $(FINAL).def --settings flow/settings.tcl --stage routed || failed=1; \
	for stage in global detail cts route; do $(CHECK_SPARES) --def $(FLOW)/$$stage.def --stage $$stage || failed=1; done; \
	$(CHECK_SPARES) --def $(FINAL).def --stage final || failed=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL="$(RTL)" || failed=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL).v || failed=1; \
	$(MAKE) --no-print-directory check-sram-pins SRAM_PIN_NETLIST=$(FLOW)/synth/$(DESIGN).v || failed=1; \
	exit $$failed

# Any rule above on revision B, as make b-TARGET: b-synth, b-global, b-equivalence, b-scan-shift ...
b-%: $(B_SRC)/design.json
	$(B_MAKE) $*

# The single-engine derivative (release 1.5) at 136.5 MHz. Its sources are a copy of the tree with
# eco/missed_flags.patch applied and the changes of se/ laid over it: whole RTL modules, patches on
# the bench, model and case generator, its own cases and design description. Its flow runs the
# rules above on that copy, with its own constraints and settings.
SE ?= build/se
SE_SRC := $(SE)/src
SE_PERIOD := 7.326
SE_CHANGES := $(shell find se -type f 2>/dev/null | sort)
SE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SE_VARIABLES = FLOW=$(SE)/flow DESIGN_JSON=$(SE_SRC)/design.json MACROS="$(SE_MACROS)" FUNC_SDC=constraints/func_se.sdc \
  SHIFT_SDC=constraints/shift_se.sdc TREE_SDC=constraints/func_se.sdc FLOW_SETTINGS=flow/settings_se.tcl \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_se.toml SIM_OUT=$(SE)/sim FRAME_CYCLES=32
SE_MAKE = $(MAKE) --no-print-directory $(SE_VARIABLES)

.PHONY: se-src se-changes-test
se-src: $(SE_SRC)/design.json
$(SE_SRC)/design.json: $(METAL_PATCH) design.json $(RTL) tb/passband_emulator_tb.sv $(wildcard model/*.py) $(CASE_FILES) \
    $(SE_CHANGES) scripts/relocate_design.py scripts/check_derivative_changes.py flow/settings_se.tcl constraints/func_se.sdc constraints/shift_se.sdc
	rm -rf $(SE)/patched $(SE_SRC) && mkdir -p $(SE)/patched/tests
	cp -r rtl tb model design.json $(SE)/patched/
	cp -r tests/cases $(SE)/patched/tests/
	rm -f $(SE)/patched/tb/pending
	patch -d $(SE)/patched -p1 -s --no-backup-if-mismatch < $(METAL_PATCH)
	python3 scripts/check_derivative_changes.py --changes se --patched $(SE)/patched --derivative $(SE_SRC) --period $(SE_PERIOD) --apply
	python3 scripts/relocate_design.py $(SE_SRC) --period $(SE_PERIOD) --flow-config flow/settings_se.tcl \
	  --sdc constraints/func_se.sdc constraints/shift_se.sdc

# The check that the derivative's changes are only its own modules, patches and cases, seen to fail
# on bad inputs
se-changes-test: $(SE_SRC)/design.json
	tests/derivative_changes_bad_input.sh

# The derivative's model against the released one on every case's stimuli, seen to fail on bad
# inputs, and its committed cases against what its generator writes today
.PHONY: se-model-check se-model-test se-cases-check
se-model-check: $(SE_SRC)/design.json
	python3 scripts/check_derivative_model.py --released $(SE)/patched --derivative $(SE_SRC)
se-model-test: $(SE_SRC)/design.json
	tests/derivative_model_bad_input.sh $(SE)/patched $(SE_SRC)
se-cases-check: $(SE_SRC)/design.json
	python3 scripts/check_derivative_cases.py --derivative $(SE_SRC) --cases se/cases

# The derivative's lock, design and bench, and with coverage and mutants, on its copy of the tree
.PHONY: se-bench se-bench-check
se-bench: $(SE_SRC)/design.json
	signoff run signoff/$(DESIGN)_se.toml -D se=$(SE) --only lock,design,bench --out $(SE)/signoff_bench
se-bench-check: $(SE_SRC)/design.json
	signoff run signoff/$(DESIGN)_se.toml -D se=$(SE) --only lock,design,bench,coverage,mutants --out build/signoff/se_bench

# The derivative's state clearing after reset, after run falls and after a cancel, through the
# state window and the converter outputs, and its state window above slot 127, and the bench seen
# to fail on copies of the engine that leave states unwritten and of the loader that read those
# slots otherwise
SE_KIT_MODELS := $(subst RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist,$(KIT_MODELS))
.PHONY: se-state-clear se-state-clear-test
se-state-clear: $(SE_SRC)/design.json
	@mkdir -p $(SE)/sim
	cd $(SE)/sim && $(SIMULATE) $(SE_KIT_MODELS) $(abspath $(SE_SRC))/rtl/*.sv $(abspath tests/se_state_clear_tb.sv) --top se_state_clear_tb > se_state_clear.log 2>&1 || (tail -20 se_state_clear.log; false)
	test "$$(tail -n 1 $(SE)/sim/se_state_clear.log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(SE)/sim/se_state_clear.log
se-state-clear-test: $(SE_SRC)/design.json
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(SE_KIT_MODELS)" SIM_OUT=$(SE)/sim tests/se_state_clear_bad_input.sh $(SE_SRC)/rtl

# The derivative's workload run on copies whose state wrapper grants a read-back during a write of
# the same slot
.PHONY: se-state-collision-test
se-state-collision-test: $(SE_SRC)/design.json
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(SE_KIT_MODELS)" SIM_OUT=$(SE)/sim tests/state_collision_bad_input.sh $(SE_SRC)/design.json \
	  u_state_i u_state_q

# The derivative's bench seen to fail on copies of its RTL whose pi-power tap fires on every even
# slot and whose word loads compare three bits of the frame counter, and its token, drive word and
# coupling count assertions seen to fail on copies whose gates open a cycle off
.PHONY: se-bench-bad-input
se-bench-bad-input: $(SE_SRC)/design.json
	SIMULATE="$(SIMULATE)" KIT_MODELS="$(SE_KIT_MODELS)" SIM_OUT=$(SE)/sim tests/se_bench_bad_input.sh $(SE_SRC)

# The derivative's mechanical unit with its load-conditioned registers behind gates of their own
# (commit 957349e) proved equal to the frozen unit (commit e39266a), and the proof seen to fail on
# a copy with one gate opened a cycle late. It reads both from the history, so it runs outside CI.
SE_FREEZE := e39266a
SE_GATE_COMMIT := 957349e
GATE_PROOF := build/gate_proof
GATE_PROOF_DEPS := rtl/sync_cell.sv rtl/clock_gate.sv rtl/partial_products.sv
.PHONY: se-gate-proof se-gate-proof-test
se-gate-proof:
	rm -rf $(GATE_PROOF) && mkdir -p $(GATE_PROOF)/frozen $(GATE_PROOF)/gated
	git show $(SE_FREEZE):se/rtl/mechanical_detuning.sv > $(GATE_PROOF)/frozen/mechanical_detuning.sv
	git show $(SE_GATE_COMMIT):se/rtl/mechanical_detuning.sv > $(GATE_PROOF)/gated/mechanical_detuning.sv
	$(SYNTHESIZE) mechanical_detuning $(GATE_PROOF)/synth constraints/func_se.sdc $(GATE_PROOF_DEPS) \
	  $(GATE_PROOF)/gated/mechanical_detuning.sv > $(GATE_PROOF)/synth.log 2>&1 || (tail -20 $(GATE_PROOF)/synth.log; false)
	$(PROVE_MODULE) $(GATE_PROOF)/proof mechanical_detuning $(GATE_PROOF)/synth/mechanical_detuning.v $(GATE_PROOF)/synth/stages \
	  $(GATE_PROOF_DEPS) $(GATE_PROOF)/frozen/mechanical_detuning.sv > $(GATE_PROOF)/proof.log 2>&1 || (tail -5 $(GATE_PROOF)/proof.log; false)
	@echo "gate proof: the gated unit is equal to the frozen one"
se-gate-proof-test: se-gate-proof
	rm -rf $(GATE_PROOF)/late && mkdir -p $(GATE_PROOF)/late
	sed 's/(held_detune_load),/(active \& (timer == 4'"'"'d13)),/' $(GATE_PROOF)/gated/mechanical_detuning.sv > $(GATE_PROOF)/late/mechanical_detuning.sv
	! cmp -s $(GATE_PROOF)/gated/mechanical_detuning.sv $(GATE_PROOF)/late/mechanical_detuning.sv
	$(SYNTHESIZE) mechanical_detuning $(GATE_PROOF)/late/synth constraints/func_se.sdc $(GATE_PROOF_DEPS) \
	  $(GATE_PROOF)/late/mechanical_detuning.sv > $(GATE_PROOF)/late/synth.log 2>&1 || (tail -20 $(GATE_PROOF)/late/synth.log; false)
	@status=0; $(PROVE_MODULE) $(GATE_PROOF)/late/proof mechanical_detuning $(GATE_PROOF)/late/synth/mechanical_detuning.v \
	  $(GATE_PROOF)/late/synth/stages $(GATE_PROOF_DEPS) $(GATE_PROOF)/frozen/mechanical_detuning.sv > $(GATE_PROOF)/late/proof.log 2>&1 \
	  || status=$$?; \
	if [ $$status -ne $(PROVE_DIFFERENCE_EXIT) ]; then echo "gate proof: exit $$status on a gate opened a cycle late"; false; fi
	@echo "gate proof: a gate opened a cycle late is found to differ"

# The mechanical unit with the squarer on a gate of its own and the unit's gate on the run's window
# (commit 08df8d5) proved equal to the frozen unit at its ports, by one step of induction on a miter
# of the two RTL versions, and the proof seen to fail on a copy whose squarer gate leaves out
# pi_valid, so that it opens a cycle late. Both units share the frozen unit's clock gate, synchronizer and multiplier modules.
SE_SQUARER_COMMIT := 08df8d5
SQUARER_PROOF := build/squarer_proof
SQUARER_PROOF_SHARED := rtl/clock_gate.sv rtl/sync_cell.sv rtl/partial_products.sv
SQUARER_PROOF_FILES := $(abspath tests/formal/sg13g2_slgcp_1.sv $(SQUARER_PROOF_SHARED))
# Processes of the proof (base case and induction, one solver thread each) and the exit
# status of a failed assertion
SQUARER_PROOF_JOBS := 2
SQUARER_PROOF_FAIL_EXIT := 2

# Miter and proof in folder $(1), holding frozen.sv and gated.sv
define squarer_proof
	cd $(1) && MITER_SOURCES="$(SQUARER_PROOF_FILES) frozen.sv gated.sv $(abspath tests/formal/se_mechanical_miter.sv)" \
	  MITER_CLOCK=$(abspath tests/formal/se_mechanical_clock.v) MITER_OUT=miter.il TMPDIR=/tmp \
	  yosys -q -l miter.log -y $(abspath scripts/share_products.py) > /dev/null || (tail -20 miter.log; false)
	grep -c 'shared product' $(1)/miter.log
	cp tests/formal/se_squarer_proof.sby $(1)/proof.sby
endef

.PHONY: se-squarer-proof se-squarer-proof-test
se-squarer-proof:
	git diff --quiet $(SE_FREEZE) -- $(SQUARER_PROOF_SHARED)
	rm -rf $(SQUARER_PROOF) && mkdir -p $(SQUARER_PROOF)
	git show $(SE_FREEZE):se/rtl/mechanical_detuning.sv | sed 's/^module mechanical_detuning (/module mechanical_detuning_frozen (/' \
	  > $(SQUARER_PROOF)/frozen.sv
	grep -q '^module mechanical_detuning_frozen (' $(SQUARER_PROOF)/frozen.sv
	git show $(SE_SQUARER_COMMIT):se/rtl/mechanical_detuning.sv > $(SQUARER_PROOF)/gated.sv
	$(call squarer_proof,$(SQUARER_PROOF))
	cd $(SQUARER_PROOF) && sby -f -j $(SQUARER_PROOF_JOBS) proof.sby > proof.log 2>&1 || (tail -20 proof.log; false)
	grep -q 'DONE (PASS, rc=0)' $(SQUARER_PROOF)/proof.log
	@grep -E 'Temporal induction successful|summary: Elapsed clock' $(SQUARER_PROOF)/proof.log
	@echo "squarer proof: the gated unit is equal to the frozen one at its ports"
se-squarer-proof-test: se-squarer-proof
	rm -rf $(SQUARER_PROOF)/late && mkdir -p $(SQUARER_PROOF)/late
	cp $(SQUARER_PROOF)/frozen.sv $(SQUARER_PROOF)/late/frozen.sv
	sed 's/(pi_valid | tap_valid | square_first | square_second),/(tap_valid | square_first | square_second),/' \
	  $(SQUARER_PROOF)/gated.sv > $(SQUARER_PROOF)/late/gated.sv
	! cmp -s $(SQUARER_PROOF)/gated.sv $(SQUARER_PROOF)/late/gated.sv
	$(call squarer_proof,$(SQUARER_PROOF)/late)
	@status=0; cd $(SQUARER_PROOF)/late && sby -f -j $(SQUARER_PROOF_JOBS) proof.sby > proof.log 2>&1 || status=$$?; \
	if [ $$status -ne $(SQUARER_PROOF_FAIL_EXIT) ]; then echo "squarer proof: exit $$status on a squarer gate opened a cycle late"; false; fi
	grep -q 'DONE (FAIL, rc=$(SQUARER_PROOF_FAIL_EXIT))' $(SQUARER_PROOF)/late/proof.log
	@grep -m 1 'failed assertion' $(SQUARER_PROOF)/late/proof.log
	@echo "squarer proof: a squarer gate opened a cycle late is found to differ"

# The squarer's survivor: bit 22 of its partial sum after loop index 13 proved to change no bit of
# e for any d, and the same proof seen to fail after loop index 5. It takes about 8 minutes, so it
# runs outside CI.
.PHONY: se-squarer-mutant-proof
se-squarer-mutant-proof:
	tests/squarer_mutant_proof.sh build/squarer_mutant_proof

# The derivative's drive staging with its word compares on four bits of the frame counter proved to
# give the same outputs, since no run is scheduled in frame cycles 16 to 21, and the proof seen to
# fail on three bits. The four-bit proof took 28 minutes, so it runs outside CI.
.PHONY: se-drive-compare-proof
se-drive-compare-proof:
	tests/drive_compare_proof.sh build/drive_compare_proof

# The derivative's drive staging with its word on a clock gate (commit 24f028d) proved to give the
# outputs of the staging before it, which loaded the word in every cycle, and the proof seen to fail
# with the word loaded in each cavity's second slot. It took 29 minutes, so it runs outside CI.
SE_DRIVE_HOLD_REFERENCE := b6df2b5
.PHONY: se-drive-hold-proof
se-drive-hold-proof:
	tests/drive_hold_proof.sh build/drive_hold_proof $(SE_DRIVE_HOLD_REFERENCE)

# Any rule above on the derivative, as make se-TARGET: se-synth, se-units, se-global, se-path-classes ...
se-%: $(SE_SRC)/design.json
	$(SE_MAKE) $*

# The tree check, seen to fail on a tree that the tree stage built without the macro lead
.PHONY: tree-lead-test
tree-lead-test: $(FLOW)/detail.def
	rm -rf $(FLOW)/no_lead && mkdir -p $(FLOW)/no_lead
	cp $(FLOW)/detail.odb $(FLOW)/no_lead/
	$(STAGE_ENV) FLOW_OUT=$(FLOW)/no_lead TREE_MACRO_LEAD=off $(LAYOUT) flow/cts.tcl > $(FLOW)/no_lead/cts.log 2>&1 \
	  || (tail -20 $(FLOW)/no_lead/cts.log; false)
	grep 'tree targets: macro lead left off' $(FLOW)/no_lead/cts.log
	if $(STAGE_ENV) FLOW_OUT=$(FLOW)/no_lead CHECK_STAGE=tree $(LAYOUT) flow/tree_check.tcl > $(FLOW)/no_lead/check.log 2>&1; then \
	  echo "tree check passed a tree without the macro lead"; false; fi
	grep -E 'tree check: FAIL u_coef_[ab].u_macro leads the mean' $(FLOW)/no_lead/check.log

# The derivative through the sign-off command and the project's own checks, with the tree check
# on the sign-off's parasitics
SE_PARASITICS := build/signoff/$(DESIGN)_se/parasitics
.PHONY: signoff-se
signoff-se: $(SE_SRC)/design.json
	@failed=0; \
	$(SE_MAKE) gds || failed=1; \
	python3 scripts/check_derivative_changes.py --changes se --patched $(SE)/patched --derivative $(SE_SRC) --period $(SE_PERIOD) || failed=1; \
	$(SE_MAKE) signoff-b-checks || failed=1; \
	signoff run signoff/$(DESIGN)_se.toml -D se=$(SE) -D flow=$(SE)/flow $(RECORD) --out build/signoff/$(DESIGN)_se || failed=1; \
	$(SE_MAKE) eco-clock-check STAGE=final PARASITICS=$(SE_PARASITICS) || failed=1; \
	$(SE_MAKE) tree-lead-test || failed=1; \
	exit $$failed

# The derivative's hand-off views
.PHONY: views-se
views-se: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/se/$(DESIGN)_$(corner).lib)
	python3 scripts/check_views.py --views $(VIEWS)/se --rtl $(SE_SRC)/rtl/$(DESIGN).sv --top $(DESIGN) --def $(SE)/flow/final/$(DESIGN).def
$(VIEWS)/se/$(DESIGN)_%.lib: $(SE)/flow/final/$(DESIGN).gds flow/views.tcl constraints/func.sdc constraints/func_se.sdc constraints/shift.sdc constraints/shift_se.sdc
	@mkdir -p $(@D)
	VIEW_SOURCE=$(SE)/flow/final VIEW_OUT=$(@D) VIEW_PERIOD=$(SE_PERIOD) VIEW_PRELUDE="set core_setup_uncertainty 0.21978; set crossing_bound 7.3" \
	  VIEW_SHIFT_SDC=constraints/shift_se.sdc MACROS="$(SE_MACROS)" FLOW_SETTINGS=flow/settings_se.tcl VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/se_$*.log 2>&1 || (tail -20 $(VIEWS)/se_$*.log; false)

# The derivative on the parasitics of its last whole sign-off, as revision B's figures above
.PHONY: se-routed-figures
se-routed-figures:
	@mkdir -p $(SE)/figures
	WORST_DB=$(SE)/flow/final/$(DESIGN).odb WORST_SPEF=$(SE_PARASITICS)/slow_1p08V_125C.spef WORST_PERIOD=$(SE_PERIOD) \
	  WORST_SDC=constraints/func_se.sdc MACROS="$(SE_MACROS)" FLOW_SETTINGS=flow/settings_se.tcl $(LAYOUT) flow/worst_endpoints.tcl > $(SE)/figures/worst.log 2>&1 \
	  || (tail -20 $(SE)/figures/worst.log; false)
	@for corner in slow fast; do \
	  spef=$(SE_PARASITICS)/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	  SRAM_DB=$(SE)/flow/final/$(DESIGN).odb SRAM_SDC=constraints/func_se.sdc SRAM_CORNER=$$corner SRAM_SPEF=$$spef \
	    FLOW_SETTINGS=flow/settings_se.tcl $(LAYOUT) flow/sram_pin_slack.tcl > $(SE)/figures/sram_$$corner.log 2>&1 \
	    || { tail -20 $(SE)/figures/sram_$$corner.log; exit 1; }; \
	  PORT_DB=$(SE)/flow/final/$(DESIGN).odb PORT_SDC=constraints/func_se.sdc PORT_CORNER=$$corner PORT_SPEF=$$spef \
	    FLOW_SETTINGS=flow/settings_se.tcl $(LAYOUT) flow/port_slack.tcl > $(SE)/figures/ports_$$corner.log 2>&1 \
	    || { tail -20 $(SE)/figures/ports_$$corner.log; exit 1; }; \
	done
	grep -h '^ports:' $(SE)/figures/ports_slow.log $(SE)/figures/ports_fast.log | tee $(SE)/figures/ports.txt
	$(SE_MAKE) eco-clock-check STAGE=final PARASITICS=$(SE_PARASITICS) | grep '^tree' | tee $(SE)/figures/tree.txt
	grep -h '^worst:' $(SE)/figures/worst.log | tee $(SE)/figures/worst.txt
	grep -h '^sram:' $(SE)/figures/sram_slow.log $(SE)/figures/sram_fast.log | tee $(SE)/figures/sram.txt
