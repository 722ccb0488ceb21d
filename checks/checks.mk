# PROJECT CHECKS
# These read the RTL or what the flow has built, and rebuild none of the flow. Each NAME-bad target runs its check
# on a deliberately altered input and succeeds only when the check fails with a miss of its own.
CHECKS_BUILD ?= build/checks
TIMER ?= openroad -no_init -threads $(CHECK_THREADS) -exit
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = $(sort $(wildcard tb/macros/fake*.sv))

SCAN_NETLIST ?= $(BUILD)/detail.v
FOUR_STATE_NETLISTS ?= $(BUILD)/synth/omu.v $(BUILD)/detail.v
VT_DESIGN ?= $(BUILD)/detail.def
CLOCK_TREE_DEF ?= $(BUILD)/cts.def
DROP_DEF ?= $(BUILD)/detail.def

.PHONY: checks checks-bad scan_shift scan_shift-bad four_state four_state-bad vt_share vt_share-bad \
	clock_tree clock_tree-bad drop_estimate drop_estimate-bad crossing-fixed crossing-bad

checks: scan_shift four_state vt_share clock_tree drop_estimate crossing-fixed

checks-bad: scan_shift-bad four_state-bad vt_share-bad clock_tree-bad drop_estimate-bad crossing-bad

# CELL MODELS
$(CHECKS_BUILD)/cells.v: checks/cell_models.py
	$(PYTHON) checks/cell_models.py --models $(CELL_MODELS) --out $@

# SCAN SHIFT
SCAN_SHIFT = $(PYTHON) checks/scan_shift.py --cells $(CHECKS_BUILD)/cells.v --macros $(MACRO_MODELS) \
	--bench checks/scan_shift_tb.sv --simulate "$(SIMULATE_CHECK_GATES) scan_shift_tb"

scan_shift: $(CHECKS_BUILD)/cells.v
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --out $(CHECKS_BUILD)/scan_shift

# Must fail: one flop of chain 0 loses its scan enable, so it takes its functional input during the shift.
scan_shift-bad: $(CHECKS_BUILD)/cells.v
	! $(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --out $(CHECKS_BUILD)/scan_shift_bad --corrupt \
		> $(CHECKS_BUILD)/scan_shift_bad.log 2>&1
	grep -E '^SHIFT chain 0 mismatch' $(CHECKS_BUILD)/scan_shift_bad.log | head -n 3
	grep -E '^SHIFT FAIL simulation' $(CHECKS_BUILD)/scan_shift_bad.log

# FOUR-STATE RESET
FOUR_STATE_RUN = $(PYTHON) checks/run_bench.py --passed "FOUR STATE PASS" --failed "FOUR STATE UNKNOWN" --failed "FOUR STATE FAIL"

four_state: $(CHECKS_BUILD)/cells.v
	@mkdir -p $(CHECKS_BUILD)/four_state
	$(FOUR_STATE_RUN) --log $(CHECKS_BUILD)/four_state/rtl.log -- $(SIMULATE_CHECK) four_state_tb \
		$(CHECKS_BUILD)/cells.v $(MACRO_MODELS) $(RTL_FILES) checks/four_state_tb.sv
	$(foreach netlist,$(FOUR_STATE_NETLISTS),$(FOUR_STATE_RUN) --log $(CHECKS_BUILD)/four_state/$(notdir $(netlist)).log \
		-- $(SIMULATE_CHECK_GATES) four_state_tb $(CHECKS_BUILD)/cells.v $(MACRO_MODELS) $(netlist) \
		checks/four_state_tb.sv &&) true

# Must fail: the APB reset is never asserted, so the APB outputs stay unknown.
four_state-bad: $(CHECKS_BUILD)/cells.v
	@mkdir -p $(CHECKS_BUILD)/four_state
	! $(FOUR_STATE_RUN) --log $(CHECKS_BUILD)/four_state/bad.log -- $(SIMULATE_CHECK) four_state_tb \
		$(CHECKS_BUILD)/cells.v $(MACRO_MODELS) $(RTL_FILES) checks/four_state_tb.sv +skip_reset=apb \
		> $(CHECKS_BUILD)/four_state_bad.log 2>&1
	grep -m 2 -E '^FOUR STATE UNKNOWN apb_' $(CHECKS_BUILD)/four_state_bad.log

# THRESHOLD FLAVOURS
vt_share:
	$(PYTHON) checks/vt_share.py $(VT_DESIGN)

# Must fail: a copy of the layout with every regular-threshold cell turned into its super-low twin.
vt_share-bad:
	@mkdir -p $(CHECKS_BUILD)
	sed -E 's/(_ASAP7_75t)_R /\1_SL /' $(VT_DESIGN) > $(CHECKS_BUILD)/vt_bad.$(lastword $(subst ., ,$(VT_DESIGN)))
	! $(PYTHON) checks/vt_share.py $(CHECKS_BUILD)/vt_bad.$(lastword $(subst ., ,$(VT_DESIGN))) \
		> $(CHECKS_BUILD)/vt_share_bad.log 2>&1
	grep -E '^VT FAIL SLVT share' $(CHECKS_BUILD)/vt_share_bad.log

# CLOCK TREE
clock_tree:
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	OMU_DEF=$(CLOCK_TREE_DEF) OMU_SDC=$(FUNC_SDC) $(TIMER) checks/clock_tree.tcl \
		> $(CHECKS_BUILD)/clock_tree/tree.log 2>&1; status=$$?; grep '^CLOCK TREE' $(CHECKS_BUILD)/clock_tree/tree.log; \
		grep -q '^CLOCK TREE PASS' $(CHECKS_BUILD)/clock_tree/tree.log && [ $$status -eq 0 ] \
		|| { tail -n 5 $(CHECKS_BUILD)/clock_tree/tree.log; exit 1; }

# Must fail: the same layout with every buffer of the tree taken out and its sinks tied to the clock port.
clock_tree-bad:
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	! OMU_DEF=$(CLOCK_TREE_DEF) OMU_SDC=$(FUNC_SDC) OMU_CORRUPT=1 $(TIMER) checks/clock_tree.tcl \
		> $(CHECKS_BUILD)/clock_tree/bad.log 2>&1
	grep -E '^CLOCK TREE FAIL no buffer' $(CHECKS_BUILD)/clock_tree/bad.log

# SUPPLY DROP ESTIMATE
# A planning report for the grid, before routing and without vectors. It prints its figure with its assumptions and
# fails only when it cannot make the figure. The drop target itself is judged by the sign-off on the routed layout.
DROP_ESTIMATE = $(PYTHON) checks/drop_estimate.py --sdc $(FUNC_SDC) --timer "$(TIMER)"

drop_estimate:
	$(DROP_ESTIMATE) --def $(DROP_DEF) --out $(CHECKS_BUILD)/drop

# Must fail: a copy of the layout without its M9 straps, which leaves no place for the bumps.
drop_estimate-bad:
	@mkdir -p $(CHECKS_BUILD)
	grep -v ' M9 ' $(DROP_DEF) > $(CHECKS_BUILD)/drop_bad.def
	! $(DROP_ESTIMATE) --def $(CHECKS_BUILD)/drop_bad.def --out $(CHECKS_BUILD)/drop_bad > $(CHECKS_BUILD)/drop_bad.log 2>&1
	grep -E '^DROP FAIL no bumps' $(CHECKS_BUILD)/drop_bad.log

# APB CROSSING AT CORE RESETS
# Random core resets against back-to-back accesses, through a synchronizer model that delays each input change by up
# to the skew and takes a change inside the metastability window either way. The skew is one clk_core period less
# the 200 ps window, at each of the two core clocks. The fixed RTL is the frozen one with the reset patch applied.
CROSSING_PATCH ?= eco/fix_reset.patch
CROSSING_PERIODS ?= 1298.7 1250
CROSSING_RTL = $(CHECKS_BUILD)/crossing/rtl
CROSSING_DESIGN = omu_apb omu_apb_core omu_registers omu_reset_sync omu_clock_gate
CROSSING = $(PYTHON) checks/crossing_reset.py --simulate "$(SIMULATE_CHECK) crossing_tb" \
	--bench checks/crossing_tb.sv $(foreach period,$(CROSSING_PERIODS),--core-period $(period)) --window 200 --resets 5000

$(CROSSING_RTL)/omu_apb_core.sv: $(FROZEN_RTL) $(CROSSING_PATCH)
	rm -rf $(CROSSING_RTL) && mkdir -p $(CROSSING_RTL)
	cp rtl/*.sv $(CROSSING_RTL)/
	patch -s -d $(CHECKS_BUILD)/crossing -p1 < $(CROSSING_PATCH)

crossing-fixed: $(CHECKS_BUILD)/cells.v $(CROSSING_RTL)/omu_apb_core.sv
	$(CROSSING) --seeds 32 --out $(CHECKS_BUILD)/crossing/fixed \
		--design $(CHECKS_BUILD)/cells.v $(patsubst %,$(CROSSING_RTL)/%.sv,$(CROSSING_DESIGN))

# Must fail twice: on the frozen RTL, whose offline level can fall before a request raised under it reaches the core,
# and on the fixed RTL with the acknowledgement cut back to two stages, which only the model's skew and
# metastability break.
CROSSING_TWO = $(CHECKS_BUILD)/crossing/two_stage

crossing-bad: $(CHECKS_BUILD)/cells.v $(CROSSING_RTL)/omu_apb_core.sv
	rm -rf $(CROSSING_TWO) && mkdir -p $(CROSSING_TWO)
	sed 's/STAGES(3)/STAGES(2)/' $(CROSSING_RTL)/omu_apb_core.sv > $(CROSSING_TWO)/omu_apb_core.sv
	grep -q 'STAGES(2)' $(CROSSING_TWO)/omu_apb_core.sv
	! $(CROSSING) --seeds 8 --out $(CHECKS_BUILD)/crossing/bad \
		--design $(CHECKS_BUILD)/cells.v $(patsubst %,rtl/%.sv,$(CROSSING_DESIGN)) \
		> $(CHECKS_BUILD)/crossing/bad.log 2>&1
	grep -m 3 -E '^CROSSING MISS .* took effect' $(CHECKS_BUILD)/crossing/bad.log
	grep -E '^CROSSING FAIL error with effect [1-9]' $(CHECKS_BUILD)/crossing/bad.log
	! $(CROSSING) --seeds 8 --out $(CROSSING_TWO)/runs --design $(CHECKS_BUILD)/cells.v \
		$(filter-out %/omu_apb_core.sv,$(patsubst %,$(CROSSING_RTL)/%.sv,$(CROSSING_DESIGN))) \
		$(CROSSING_TWO)/omu_apb_core.sv > $(CROSSING_TWO)/runs.log 2>&1
	grep -m 3 -E '^CROSSING MISS .* took effect' $(CROSSING_TWO)/runs.log
	grep -E '^CROSSING FAIL error with effect [1-9]' $(CROSSING_TWO)/runs.log
