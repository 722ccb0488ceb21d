# TIMING ECO AT 800 MHZ
# The rounds start from the routed fixed base and keep their own outputs. The fixed base's synthesis gives the
# equivalence its hints, and the fixed RTL is the reference.
ECO ?= build/eco
ECO_BASE ?= $(FIX)/late/final
ECO_FRONT ?= $(FIX)/flow
ECO_RTL ?= $(FIX_RTL)
ECO_ROUNDS = round1
ECO_FINAL = $(ECO)/$(lastword $(ECO_ROUNDS))/final

.PHONY: eco eco-eq eco-count eco-count-bad eco-skew eco-try eco-signoff

# CONSTRAINTS
# The functional constraints with the 1.25 ns period, patched so that every other line follows the base's file.
$(ECO)/func.sdc: constraints/func.sdc eco/func_800.patch
	@mkdir -p $(@D)
	patch -s -p1 -o - constraints/func.sdc < eco/func_800.patch > $@
	grep -q '^set core_period 1250.0$$' $@

# ROUNDS
# The fixed base is built by a make of its own, which finds it current when nothing changed. That make builds it by
# the rules of flow/late.mk, so it must not read this rule.
ifneq ($(abspath $(LATE)),$(abspath $(FIX)/late))
$(ECO_BASE).def $(ECO_BASE).odb $(ECO_BASE).spef $(ECO_BASE).v: fix-finish ;
endif

$(ECO)/round1.key: $(ECO_BASE).odb $(ECO_BASE).spef $(ECO)/func.sdc $(LATE_COMMON) eco/round1.tcl flow/stream.py FORCE
	$(content_key)

$(ECO)/round1/final.def: $(ECO)/round1.key
	@mkdir -p $(@D)
	OMU_BUILD=$(ECO)/round1 ECO_START=$(ECO_BASE).odb ECO_SPEF=$(ECO_BASE).spef ECO_SDC=$(ECO)/func.sdc \
		$(LAYOUT) eco/round1.tcl > $(ECO)/round1/round.log 2>&1 || (tail -n 30 $(ECO)/round1/round.log; exit 1)
	$(PYTHON) flow/check_log.py $(ECO)/round1/round.log

eco: $(ECO_FINAL).def

# EQUIVALENCE
# Every handed-over netlist is proved against its RTL with the same job. In a routed netlist the scan outputs are
# driven by port buffers, whose outputs are moved to wires of their own before the port is dropped, and the spares
# that no fix used, which drive nothing, are left out. Arguments: work folder, netlist, RTL files, the synthesis
# hints, and the list of used spare flops with the RTL registers that they stand for (none where no fix used one).
define prove
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	$(REFERENCE) -o $(1)/ref/omu.v --findings $(1)/ref/findings.txt $(3) \
		> $(1)/reference.log 2>&1 || (tail -n 30 $(1)/reference.log; exit 1)
	$(PYTHON) eco/cut_port.py $(2) $(1)/cut.v scan_out
	$(PYTHON) eco/drop_spares.py $(1)/cut.v $(1)/used.v $(5)
	$(PYTHON) flow/drop_port.py $(1)/used.v $(1)/net/omu.v scan_out
	cp -r $(4) $(1)/stages
	sed 's|@LIBRARIES@|[$(subst $(eval) ,$(comma) ,$(foreach library,$(TOOL_LIBRARIES) $(TOOL_MEMORIES),'$(library)'))]|' \
		$(EQUIVALENCE_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) job.yaml > equivalence.log 2>&1 \
		|| (tail -n 40 equivalence.log; exit 1)
	tail -n 5 $(1)/equivalence.log
endef

eco-eq: $(ECO_FINAL).def
	$(call prove,$(ECO)/eq,$(ECO_FINAL).v,$(ECO_RTL),$(ECO_FRONT)/synth/stages)

# CHANGE COUNT
# Each round is counted against the base, and the last one must stay within 3% of the instances and the SLVT cap.
eco-count: $(ECO_FINAL).def
	for round in $(filter-out $(lastword $(ECO_ROUNDS)),$(ECO_ROUNDS)); do \
		$(PYTHON) eco/count_changes.py $(ECO_BASE).def $(ECO)/$$round/final.def --list $(ECO)/$$round/count.tsv || true; \
	done
	$(PYTHON) eco/count_changes.py $(ECO_BASE).def $(ECO_FINAL).def --list $(ECO)/$(lastword $(ECO_ROUNDS))/count.tsv

# Must fail: the count on a copy of the last round with every RVT cell turned to SLVT.
eco-count-bad: $(ECO_FINAL).def
	sed -E 's/(_ASAP7_75t)_R /\1_SL /' $(ECO_FINAL).def > $(ECO)/count_bad.def
	! $(PYTHON) eco/count_changes.py $(ECO_BASE).def $(ECO)/count_bad.def > $(ECO)/count_bad.log 2>&1
	cat $(ECO)/count_bad.log
	grep -q '^COUNT FAIL .* changed instances' $(ECO)/count_bad.log
	grep -q '^COUNT FAIL SLVT share' $(ECO)/count_bad.log

# CROSSING SKEW
# The round resizes cells on the fixed base's tree, so the two handshake crossings are measured again on its
# layout, against half the 800 MHz period.
eco-skew: $(ECO_FINAL).def $(ECO)/func.sdc flow/crossing_skew.tcl
	OMU_BUILD=$(dir $(ECO_FINAL)) OMU_DATABASE=$(ECO_FINAL).odb OMU_SPEF=$(ECO_FINAL).spef OMU_SDC=$(ECO)/func.sdc \
		$(LAYOUT) flow/crossing_skew.tcl > $(ECO)/skew.log 2>&1 || (tail -n 20 $(ECO)/skew.log; exit 1)
	grep '^SKEW' $(ECO)/skew.log

# SIGN-OFF
# eco-try runs the checks that a round can move in a few minutes; eco-signoff is the whole run.
eco-try: $(ECO_FINAL).def $(ECO)/func.sdc
	$(SIGNOFF) run signoff/omu_eco.toml --only slack,electrical,clocks,frozen --out build/signoff/eco_try

# The supply sources follow the fixed base's grid, which the round does not change.
eco-signoff: $(ECO_FINAL).def $(ECO)/func.sdc
	$(PYTHON) flow/bumps.py $(FIX)/flow/power.def signoff/omu_eco.toml
	$(MAKE) eco-eq
	$(MAKE) eco-count
	$(MAKE) eco-skew
	$(SIGNOFF) run signoff/omu_eco.toml --out build/signoff/omu_eco $(SIGNOFF_FLAGS)
