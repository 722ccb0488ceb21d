# COMPACT DERIVATIVE
# The derivative is the function of the fixed base (the frozen RTL with FIX_RTL_PATCHES) implemented again from
# synthesis with clk_core at 1.25 ns on a smaller die of its own (specification "Compact derivative"). Its sources,
# constraints, layout, checks and sign-off live in a folder of their own. The stages are the base's but for the
# floorplan, which is a script of its own, and they run by a make of their own with the derivative's constraints and
# settings. The base, its fix, its 800 MHz round and the 900 MHz grade build as before.
COMPACT ?= build/compact
COMPACT_RTL_PATCHES = $(FIX_RTL_PATCHES)
COMPACT_RTL = $(patsubst rtl/%,$(COMPACT)/rtl/%,$(FROZEN_RTL))
COMPACT_SDC = $(COMPACT)/func.sdc
COMPACT_SETTINGS = flow/compact.tcl
COMPACT_PERIOD = 1250.0
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT)/flow LATE=$(COMPACT)/late RTL_FILES="$(COMPACT_RTL)" \
	FUNC_SDC=$(COMPACT_SDC) GRADE_SETTINGS=$(COMPACT_SETTINGS) FLOORPLAN_SCRIPT=flow/floorplan_compact.tcl \
	PIN_ORDER_DEF=$(BUILD)/floorplan.def CROSSING_PERIODS=$(COMPACT_PERIOD)

.PHONY: compact-sources compact-synth compact-floorplan compact-place compact-detail compact-finish compact-checks compact-maps \
	compact-check-floorplan compact-check-floorplan-bad compact-eq compact-signoff compact-try compact-bench \
	compact-picture compact-ci compact-outline compact-outline-bad signoff-compact

# SOURCES
$(COMPACT)/sources.key: $(FROZEN_RTL) $(COMPACT_RTL_PATCHES) FORCE
	$(content_key)

$(COMPACT)/rtl/omu.sv: $(COMPACT)/sources.key
	rm -rf $(COMPACT)/rtl && mkdir -p $(COMPACT)/rtl
	cp rtl/*.sv $(COMPACT)/rtl/
	for patch in $(COMPACT_RTL_PATCHES); do patch -s -d $(COMPACT) -p1 < $$patch || exit 1; done
	touch $@

# The functional constraints at the derivative's period; every other line is the base's.
$(COMPACT_SDC): constraints/func.sdc constraints/func_compact.patch
	@mkdir -p $(@D)
	patch -s -p1 -o - constraints/func.sdc < constraints/func_compact.patch > $@
	grep -q '^set core_period $(COMPACT_PERIOD)$$' $@

compact-sources: $(COMPACT)/rtl/omu.sv $(COMPACT_SDC)

# LAYOUT
# The floorplan reads the base's floorplan for the order of the pins along each edge, so the base is synthesized and
# floorplanned first.
compact-synth: compact-sources
	$(COMPACT_MAKE) synth

compact-floorplan: compact-sources $(BUILD)/floorplan.def
	$(COMPACT_MAKE) floorplan

compact-place: compact-sources $(BUILD)/floorplan.def
	$(COMPACT_MAKE) place

compact-detail: compact-sources $(BUILD)/floorplan.def
	$(COMPACT_MAKE) detail

compact-finish: compact-detail
	$(COMPACT_MAKE) finish

# CHECKS AND PROOF
# The base's own checks on the derivative's layout, with the derivative's settings and the base's pin order, the
# crossing bench at the derivative's period, and the skew of the two handshake crossings on the routed layout
# against half the period.
COMPACT_CHECK = CHECK_SETTINGS=$(COMPACT_SETTINGS)

compact-check-floorplan: compact-detail
	$(COMPACT_MAKE) $(COMPACT_CHECK) check-floorplan

# Must fail on the utilization (0.4 points low, which only the floor of half a point catches), the memory turned
# on its side, the pins out of order, the pin on another layer and the two spare clusters.
compact-check-floorplan-bad: compact-detail
	! $(COMPACT_MAKE) $(COMPACT_CHECK) check-floorplan-bad > $(COMPACT)/check-floorplan-bad.log 2>&1
	grep -E '^FAIL (utilization|.* has orientation E|pins of the east edge|pin .* is on|cluster .* lacks)' \
		$(COMPACT)/check-floorplan-bad.log
	grep -q '^FAIL utilization at the floorplan is .*, at least 69.50%' $(COMPACT)/check-floorplan-bad.log
	grep -q '^FAIL pins of the east edge are out of the reference order' $(COMPACT)/check-floorplan-bad.log
	grep -q '^FAIL pin .* is on M3, the reference floorplan has it on M5' $(COMPACT)/check-floorplan-bad.log
	grep -q 'has orientation E' $(COMPACT)/check-floorplan-bad.log
	test $$(grep -c '^FAIL cluster .* lacks' $(COMPACT)/check-floorplan-bad.log) -eq 2

COMPACT_SKEW = OMU_BUILD=$(COMPACT)/late OMU_DATABASE=$(COMPACT)/late/final.odb OMU_SPEF=$(COMPACT)/late/final.spef \
	OMU_SDC=$(COMPACT_SDC) $(LAYOUT) flow/crossing_skew.tcl

compact-skew: compact-finish flow/crossing_skew.tcl
	$(COMPACT_SKEW) > $(COMPACT)/late/skew.log 2>&1 || (tail -n 20 $(COMPACT)/late/skew.log; exit 1)
	grep '^SKEW' $(COMPACT)/late/skew.log

# Must fail: the same measurement with a heavy load on the acknowledgement's last net.
compact-skew-bad: compact-finish flow/crossing_skew.tcl
	! OMU_CORRUPT=1 $(COMPACT_SKEW) > $(COMPACT)/late/skew_bad.log 2>&1
	grep -E '^SKEW (slow|fast) .*skew' $(COMPACT)/late/skew_bad.log
	grep -q 'SKEW the two crossings differ' $(COMPACT)/late/skew_bad.log

# The die, rows and pins of the released derivative, whose place in the SoC the dense derivative takes, are held
# by their digest in flow/compact_outline.sha256, which flow/outline_digest.py wrote from the layout of release 1.3.
compact-outline: compact-finish flow/outline_digest.py
	$(PYTHON) flow/outline_digest.py $(COMPACT)/late/final.def --expect flow/compact_outline.sha256

# Must fail: the base's floorplan.
compact-outline-bad: $(BUILD)/floorplan.def flow/outline_digest.py
	! $(PYTHON) flow/outline_digest.py $(BUILD)/floorplan.def --expect flow/compact_outline.sha256

compact-checks: compact-finish
	status=0; \
	$(COMPACT_MAKE) $(COMPACT_CHECK) late-checks || status=1; \
	$(MAKE) compact-outline || status=1; \
	$(MAKE) compact-outline-bad || status=1; \
	$(MAKE) compact-skew || status=1; \
	$(MAKE) compact-skew-bad || status=1; \
	exit $$status

# The derivative's routed netlist against its own RTL, with the hints of its own synthesis.
compact-eq: compact-finish
	$(call prove,$(COMPACT)/eq,$(COMPACT)/late/final.v,$(COMPACT_RTL),$(COMPACT)/flow/synth/stages)

# SIGN-OFF
# The supply sources follow the derivative's own grid. compact-try runs the checks that closure moves in a few minutes.
compact-bumps: compact-detail flow/bumps.py
	$(PYTHON) flow/bumps.py $(COMPACT)/flow/power.def signoff/omu_compact.toml

compact-try: compact-finish fix-sources
	$(SIGNOFF) run signoff/omu_compact.toml --only slack,electrical,clocks --out build/signoff/compact_try

compact-signoff: compact-finish fix-sources
	$(MAKE) compact-bumps
	$(MAKE) compact-checks
	$(MAKE) compact-eq
	$(SIGNOFF) run signoff/omu_compact.toml --out build/signoff/omu_compact $(SIGNOFF_FLAGS)

signoff-compact: compact-signoff

# CONTINUOUS INTEGRATION
# The derivative's floorplan is its own, so continuous integration takes it through global and detailed placement
# and holds it to the floorplan and scan check, good and altered.
compact-ci: compact-detail
	$(MAKE) compact-check-floorplan
	$(MAKE) compact-check-floorplan-bad

# DENSITY AND ROUTING USE MAPS
# The derivative's global placement as a map of standard-cell density over free rows, and its routed layout as a
# map of the signal layers' use, beside the fixed base's global placement for comparison. The pictures in doc/
# come from this target; the floorplan, where no cell is placed yet, must fail the script.
compact-maps: $(COMPACT)/late/final.def $(BUILD)/place.def flow/density_map.py
	$(PYTHON) flow/density_map.py $(COMPACT)/flow/place.def doc/omu_compact_place_density.png --pixels 5 \
		| tee $(COMPACT)/late/density_place.txt
	$(PYTHON) flow/density_map.py $(COMPACT)/late/final.def doc/omu_compact_route_use.png --routing --pixels 5 \
		| tee $(COMPACT)/late/density_route.txt
	$(PYTHON) flow/density_map.py $(BUILD)/place.def doc/omu_place_density.png --pixels 5 \
		| tee $(COMPACT)/late/density_base_place.txt
	! $(PYTHON) flow/density_map.py $(COMPACT)/flow/floorplan.def $(COMPACT)/late/density_bad.png \
		> $(COMPACT)/late/density_bad.txt 2>&1
	grep '^DENSITY FAIL' $(COMPACT)/late/density_bad.txt

# PICTURE
# doc/omu_compact_routed.png is the routed derivative, cut down to 900 pixels and 64 colours.
compact-picture: $(COMPACT)/late/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen OMU_DEF=$(COMPACT)/late/final.def OMU_PICTURE=$(COMPACT)/late/omu_compact_routed.png \
		openroad -exit -no_init -threads 4 flow/picture.tcl > $(COMPACT)/late/picture.log 2>&1
	convert $(COMPACT)/late/omu_compact_routed.png -resize 900x900 -colors 64 doc/omu_compact_routed.png
