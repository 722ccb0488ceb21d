include tools/tools.mk

BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SIGNOFF ?= signoff
PYTHON ?= python3
# A speed grade passes its own constraints and a settings file that changes some of flow/settings.tcl.
FUNC_SDC ?= constraints/func.sdc
GRADE_SETTINGS ?=
OUTLINE_DEF ?=
# The compact derivative has a floorplan script of its own, which takes the order of the pins from the base's floorplan.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PIN_ORDER_DEF ?=
FROZEN_RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all synth floorplan power scan place spares stitch detail bumps picture eq early path-groups check-floorplan check-floorplan-bad \
	signoff-sources model-check ci versions clean FORCE
.DELETE_ON_ERROR:

all: detail

# CONTENT KEYS
# A stage reruns only when the content of its inputs or of the stage before it changes. Each key file is
# rewritten only when the hash of those contents moves, and the stage's outputs depend on the key alone.
# The new hash goes to a file of the shell's own, so that makes running side by side can check one key together.
define content_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(@F) changed"; fi
endef

# A derivative whose settings file reads another's names both in SETTINGS_SOURCES, so that its stages rerun when either
# changes.
SETTINGS_SOURCES ?= $(GRADE_SETTINGS)
FLOW_COMMON = flow/setup.tcl flow/settings.tcl $(FUNC_SDC) $(SETTINGS_SOURCES)

# SYNTHESIS
$(BUILD)/synth.key: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(content_key)

$(BUILD)/synth/omu.v: $(BUILD)/synth.key
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	$(SYNTHESIZE) $(BUILD)/synth $(FUNC_SDC) $(BUILD)/synth/files.f > $(BUILD)/synth/synth.log 2>&1 \
		|| (tail -n 30 $(BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/omu.v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own database and DEF.
$(BUILD)/floorplan.key: $(BUILD)/synth.key $(FLOW_COMMON) $(FLOORPLAN_SCRIPT) $(OUTLINE_DEF) $(PIN_ORDER_DEF) FORCE
	$(content_key)
$(BUILD)/power.key: $(BUILD)/floorplan.key $(FLOW_COMMON) flow/power.tcl FORCE
	$(content_key)
$(BUILD)/scan_swap.key: $(BUILD)/power.key $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(content_key)
$(BUILD)/place.key: $(BUILD)/scan_swap.key $(FLOW_COMMON) flow/place.tcl FORCE
	$(content_key)
$(BUILD)/spares.key: $(BUILD)/place.key $(FLOW_COMMON) flow/spares.tcl FORCE
	$(content_key)
$(BUILD)/scan_stitch.key: $(BUILD)/spares.key $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(content_key)
$(BUILD)/detail.key: $(BUILD)/scan_stitch.key $(FLOW_COMMON) flow/detail.tcl FORCE
	$(content_key)

$(BUILD)/floorplan.def: $(BUILD)/synth/omu.v
$(BUILD)/%.def: $(BUILD)/%.key
	OMU_BUILD=$(BUILD) OMU_NETLIST=$(BUILD)/synth/omu.v OMU_SDC=$(FUNC_SDC) OMU_SETTINGS=$(GRADE_SETTINGS) OMU_OUTLINE_DEF=$(OUTLINE_DEF) \
		OMU_PIN_ORDER_DEF=$(PIN_ORDER_DEF) $(LAYOUT) $(if $(filter floorplan,$*),$(FLOORPLAN_SCRIPT),flow/$*.tcl) > $(BUILD)/$*.log 2>&1 \
		|| (tail -n 30 $(BUILD)/$*.log; exit 1)
	$(PYTHON) flow/check_log.py $(BUILD)/$*.log

$(BUILD)/power.def: $(BUILD)/floorplan.def
$(BUILD)/scan_swap.def: $(BUILD)/power.def
$(BUILD)/place.def: $(BUILD)/scan_swap.def
$(BUILD)/spares.def: $(BUILD)/place.def
$(BUILD)/scan_stitch.def: $(BUILD)/spares.def
$(BUILD)/detail.def: $(BUILD)/scan_stitch.def

floorplan: $(BUILD)/floorplan.def
power: $(BUILD)/power.def
scan: $(BUILD)/scan_swap.def
place: $(BUILD)/place.def
spares: $(BUILD)/spares.def
stitch: $(BUILD)/scan_stitch.def
detail: $(BUILD)/detail.def

# BUMPS
# The sign-off's supply sources follow the M9 straps of the grid.
bumps: $(BUILD)/power.def flow/bumps.py
	$(PYTHON) flow/bumps.py $(BUILD)/power.def signoff/omu.toml

# PICTURE
# OpenROAD draws the placed design, and doc/omu_placed.png is that picture cut down to 900 pixels and 64 colours.
picture: $(BUILD)/detail.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen OMU_DEF=$(BUILD)/detail.def OMU_PICTURE=$(BUILD)/omu_placed.png \
		openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/omu_placed.png -resize 900x900 -colors 64 doc/omu_placed.png

# EQUIVALENCE
# The checker wants its inputs one folder below the real path it runs in, with no symbolic link on the way. The
# spare cells drive nothing and are left out of the copy, since their flops have no partner in the RTL.
EQ_NETLIST ?= $(BUILD)/detail.v
comma := ,
eq: $(BUILD)/detail.def
	rm -rf $(BUILD)/eq && mkdir -p $(BUILD)/eq/ref $(BUILD)/eq/net
	$(REFERENCE) -o $(BUILD)/eq/ref/omu.v --findings $(BUILD)/eq/ref/findings.txt $(RTL_FILES) \
		> $(BUILD)/eq/reference.log 2>&1 || (tail -n 30 $(BUILD)/eq/reference.log; exit 1)
	$(PYTHON) eco/drop_spares.py $(EQ_NETLIST) $(BUILD)/eq/used.v
	$(PYTHON) flow/drop_port.py $(BUILD)/eq/used.v $(BUILD)/eq/net/omu.v scan_out
	cp -r $(BUILD)/synth/stages $(BUILD)/eq/stages
	sed 's|@LIBRARIES@|[$(subst $(eval) ,$(comma) ,$(foreach library,$(TOOL_LIBRARIES) $(TOOL_MEMORIES),'$(library)'))]|' \
		$(EQUIVALENCE_JOB) > $(BUILD)/eq/job.yaml
	cd $$(realpath $(BUILD)/eq) && $(EQUIVALENCE) job.yaml > equivalence.log 2>&1 \
		|| (tail -n 40 equivalence.log; exit 1)
	tail -n 5 $(BUILD)/eq/equivalence.log

# PATH GROUPS
# Worst setup slack at the slow corner by group of endpoints, for the run records. GROUPS_DATABASE names the
# database, GROUPS_SPEF its extraction where it has one, and GROUPS_TREE=1 times it with the built tree.
GROUPS_DATABASE ?= $(BUILD)/detail.odb
GROUPS_SPEF ?=
GROUPS_TREE ?= 0
path-groups:
	OMU_BUILD=$(BUILD) OMU_DATABASE=$(GROUPS_DATABASE) OMU_SPEF=$(GROUPS_SPEF) OMU_TREE=$(GROUPS_TREE) \
		OMU_SDC=$(FUNC_SDC) OMU_SETTINGS=$(GRADE_SETTINGS) $(LAYOUT) flow/path_groups.tcl

# CHECKS
# A derivative adds its own settings and the floorplan whose pin order it keeps.
CHECK_FLOORPLAN_OPTIONS = $(if $(CHECK_SETTINGS),--extra-settings $(CHECK_SETTINGS)) $(if $(PIN_ORDER_DEF),--pin-order $(PIN_ORDER_DEF)) \
	$(if $(SAME_PINS_DEF),--same-pins $(SAME_PINS_DEF))

check-floorplan: $(BUILD)/detail.def
	$(PYTHON) flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/detail.def \
		--spares $(BUILD)/spares.txt $(CHECK_FLOORPLAN_OPTIONS)

# Must fail: the same check on a copy with one memory turned on its side, one pin on the wrong edge, two pins
# swapped, one spare cluster short of a cell and another missing, and a tenth of the cells left out of the floorplan.
check-floorplan-bad: $(BUILD)/detail.def
	$(PYTHON) flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/detail.def \
		--spares $(BUILD)/spares.txt $(CHECK_FLOORPLAN_OPTIONS) --corrupt

early: $(BUILD)/detail.def
	$(SIGNOFF) run signoff/omu.toml --early $(BUILD)/detail.def --out $(BUILD)/signoff-early

signoff-sources:
	$(SIGNOFF) run signoff/omu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-sources

# The model's labeling against a plain two-pass labeling, and once against a broken reference, which must fail.
model-check:
	@mkdir -p $(BUILD)
	$(PYTHON) model/check_labeling.py
	! $(PYTHON) model/check_labeling.py --break-reference > $(BUILD)/model-check-bad.log 2>&1
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/model-check-bad.log

# CONTINUOUS INTEGRATION
# Every step runs even after one fails, so that a run shows all misses. The floorplan check on the altered copy
# passes here only when it fails on the memory that was turned. The compact derivative builds inside the run's folder;
# the dense derivative and the speed grades build in their own, whose sources the sign-off's bench names. The 1 GHz
# grade's bench runs the fixed function at 1 ns.
CI_STEPS = model-check signoff-sources g900-bench g1000-bench fix-bench-late fix-bench-hang fix-bench-wrap detail eq early check-floorplan compact-ci dense-ci g1000-ci
ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
		if $(MAKE) $$step COMPACT=$(BUILD)/compact; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if ! $(MAKE) check-floorplan-bad > $(BUILD)/check-floorplan-bad.log 2>&1 && \
		grep -q "has orientation E" $(BUILD)/check-floorplan-bad.log && \
		test $$(grep -c "^FAIL cluster .* lacks" $(BUILD)/check-floorplan-bad.log) -eq 2; then \
		passed=$$((passed + 1)); tail -n 3 $(BUILD)/check-floorplan-bad.log; \
	else \
		failed=$$((failed + 1)); missed="$$missed check-floorplan-bad"; \
	fi; \
	test -z "$$missed" || echo "ci missed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
include checks/checks.mk
include flow/late.mk
include flow/views.mk
include eco/fix.mk
include eco/eco.mk
include flow/grade.mk
include flow/compact.mk
include flow/dense.mk
