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

.PHONY: g900-sources g900-synth g900-place g900-detail g900-finish g900-checks g900-eq g900-signoff g900-try \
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
