# 900 MHZ SPEED GRADE
# The grade is the function of the fixed base (the frozen RTL with eco/fix_reset.patch) implemented again from
# synthesis with clk_core at 1.1111 ns, on the base's die and pins. Its sources, constraints, layout, checks and
# sign-off live in a folder of their own, and the stages are the base's, run by a make of their own with the grade's
# constraints and settings. The base, its fix and its 800 MHz round build as before.
G900 ?= build/g900
G900_RTL_PATCHES = eco/fix_reset.patch
G900_RTL = $(patsubst rtl/%,$(G900)/rtl/%,$(FROZEN_RTL))
G900_SDC = $(G900)/func.sdc
G900_SETTINGS = flow/grade_900.tcl
G900_PERIOD = 1111.1
G900_MAKE = $(MAKE) --no-print-directory BUILD=$(G900)/flow LATE=$(G900)/late RTL_FILES="$(G900_RTL)" \
	FUNC_SDC=$(G900_SDC) GRADE_SETTINGS=$(G900_SETTINGS) OUTLINE_DEF=$(BUILD)/floorplan.def \
	CROSSING_PERIODS=$(G900_PERIOD)

.PHONY: g900-sources g900-synth g900-place g900-detail g900-finish g900-checks g900-eq g900-signoff g900-try g900-bench \
	g900-picture \
	signoff-900

# SOURCES
$(G900)/sources.key: $(FROZEN_RTL) $(G900_RTL_PATCHES) FORCE
	$(content_key)

$(G900)/rtl/omu.sv: $(G900)/sources.key
	rm -rf $(G900)/rtl && mkdir -p $(G900)/rtl
	cp rtl/*.sv $(G900)/rtl/
	for patch in $(G900_RTL_PATCHES); do patch -s -d $(G900) -p1 < $$patch || exit 1; done
	touch $@

# The functional constraints at the grade's period; every other line is the base's.
$(G900_SDC): constraints/func.sdc constraints/func_900.patch
	@mkdir -p $(@D)
	patch -s -p1 -o - constraints/func.sdc < constraints/func_900.patch > $@
	grep -q '^set core_period $(G900_PERIOD)$$' $@

g900-sources: $(G900)/rtl/omu.sv $(G900_SDC)

# LAYOUT
# The floorplan reads the base's floorplan for its die and pins, so the base is synthesized and floorplanned first.
g900-synth: g900-sources
	$(G900_MAKE) synth

g900-place: g900-sources $(BUILD)/floorplan.def
	$(G900_MAKE) place

g900-detail: g900-sources $(BUILD)/floorplan.def
	$(G900_MAKE) detail

g900-finish: g900-detail
	$(G900_MAKE) finish

# CHECKS AND PROOF
# The base's own checks on the grade's layout, with the crossing bench at the grade's period, and the skew of the
# two handshake crossings on the routed layout against half the grade's period.
G900_SKEW = OMU_BUILD=$(G900)/late OMU_DATABASE=$(G900)/late/final.odb OMU_SPEF=$(G900)/late/final.spef \
	OMU_SDC=$(G900_SDC) $(LAYOUT) flow/crossing_skew.tcl

g900-skew: g900-finish flow/crossing_skew.tcl
	$(G900_SKEW) > $(G900)/late/skew.log 2>&1 || (tail -n 20 $(G900)/late/skew.log; exit 1)
	grep '^SKEW' $(G900)/late/skew.log

# Must fail: the same measurement with a heavy load on the acknowledgement's last net.
g900-skew-bad: g900-finish flow/crossing_skew.tcl
	! OMU_CORRUPT=1 $(G900_SKEW) > $(G900)/late/skew_bad.log 2>&1
	grep -E '^SKEW (slow|fast) .*skew' $(G900)/late/skew_bad.log
	grep -q 'SKEW the two crossings differ' $(G900)/late/skew_bad.log

g900-checks: g900-finish
	status=0; \
	$(G900_MAKE) late-checks || status=1; \
	$(MAKE) g900-skew || status=1; \
	$(MAKE) g900-skew-bad || status=1; \
	exit $$status

# The grade's routed netlist against its own RTL, with the hints of its own synthesis. It used no spare.
g900-eq: g900-finish
	$(call prove,$(G900)/eq,$(G900)/late/final.v,$(G900_RTL),$(G900)/flow/synth/stages)

# SIGN-OFF
# The supply sources follow the grade's own grid. g900-try runs the checks that closure moves in a few minutes.
g900-bumps: g900-detail flow/bumps.py
	$(PYTHON) flow/bumps.py $(G900)/flow/power.def signoff/omu_900.toml

g900-try: g900-finish fix-sources
	$(SIGNOFF) run signoff/omu_900.toml --only slack,electrical,clocks --out build/signoff/g900_try

g900-signoff: g900-finish fix-sources
	$(MAKE) g900-bumps
	$(MAKE) g900-checks
	$(MAKE) g900-eq
	$(SIGNOFF) run signoff/omu_900.toml --out build/signoff/omu_900 $(SIGNOFF_FLAGS)

signoff-900: g900-signoff

# The grade's RTL under the fixed contract's bench, as continuous integration runs it.
g900-bench: g900-sources fix-sources
	$(SIGNOFF) run signoff/omu_900.toml --only design,bench --out $(BUILD)/signoff-g900-bench

# PICTURE
# doc/omu_900_routed.png is the routed grade, cut down to 900 pixels and 64 colours.
g900-picture: $(G900)/late/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen OMU_DEF=$(G900)/late/final.def OMU_PICTURE=$(G900)/late/omu_900_routed.png \
		openroad -exit -no_init -threads 4 flow/picture.tcl > $(G900)/late/picture.log 2>&1
	convert $(G900)/late/omu_900_routed.png -resize 900x900 -colors 64 doc/omu_900_routed.png
