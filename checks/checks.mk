# PROJECT CHECKS
# These read what the flow has built and rebuild none of it. Each NAME-bad target runs its check on a deliberately
# altered input and succeeds only when the check fails with a miss of its own.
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
	clock_tree clock_tree-bad drop_estimate drop_estimate-bad

checks: scan_shift four_state vt_share clock_tree drop_estimate

checks-bad: scan_shift-bad four_state-bad vt_share-bad clock_tree-bad drop_estimate-bad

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
	OMU_DEF=$(CLOCK_TREE_DEF) OMU_SDC=constraints/func.sdc $(TIMER) checks/clock_tree.tcl \
		> $(CHECKS_BUILD)/clock_tree/tree.log 2>&1; status=$$?; grep '^CLOCK TREE' $(CHECKS_BUILD)/clock_tree/tree.log; \
		grep -q '^CLOCK TREE PASS' $(CHECKS_BUILD)/clock_tree/tree.log && [ $$status -eq 0 ] \
		|| { tail -n 5 $(CHECKS_BUILD)/clock_tree/tree.log; exit 1; }

# Must fail: the same layout with every buffer of the tree taken out and its sinks tied to the clock port.
clock_tree-bad:
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	! OMU_DEF=$(CLOCK_TREE_DEF) OMU_SDC=constraints/func.sdc OMU_CORRUPT=1 $(TIMER) checks/clock_tree.tcl \
		> $(CHECKS_BUILD)/clock_tree/bad.log 2>&1
	grep -E '^CLOCK TREE FAIL no buffer' $(CHECKS_BUILD)/clock_tree/bad.log

# SUPPLY DROP ESTIMATE
# A planning report for the grid, before routing and without vectors. It prints its figure with its assumptions and
# fails only when it cannot make the figure. The drop target itself is judged by the sign-off on the routed layout.
DROP_ESTIMATE = $(PYTHON) checks/drop_estimate.py --sdc constraints/func.sdc --timer "$(TIMER)"

drop_estimate:
	$(DROP_ESTIMATE) --def $(DROP_DEF) --out $(CHECKS_BUILD)/drop

# Must fail: a copy of the layout without its M9 straps, which leaves no place for the bumps.
drop_estimate-bad:
	@mkdir -p $(CHECKS_BUILD)
	grep -v ' M9 ' $(DROP_DEF) > $(CHECKS_BUILD)/drop_bad.def
	! $(DROP_ESTIMATE) --def $(CHECKS_BUILD)/drop_bad.def --out $(CHECKS_BUILD)/drop_bad > $(CHECKS_BUILD)/drop_bad.log 2>&1
	grep -E '^DROP FAIL no bumps' $(CHECKS_BUILD)/drop_bad.log
