# FIXED BASE AND SPEED GRADES
# The fixed base and each speed grade are the fixed function (the frozen RTL with the patches of FIX_RTL_PATCHES, and
# a grade's own RTL patches where it has any) implemented from synthesis on the base's die and pins, the fixed base at
# the base's clk_core period and a grade at a shorter one. Each has its sources, constraints, layout, checks and
# sign-off in a folder of its own, and the stages are the base's, run by a make of their own with the level's
# period, constraints patch and settings file. One set of rules serves every level; a level differs only in the
# arguments of speed_grade below. The base builds as before.
#
# Arguments: 1 short name (g900), 2 variable prefix (G900), 3 clk_core period in ps as the constraints write it,
# 4 constraints patch (none for the base's constraints), 5 settings file that the stage scripts read, 6 every
# settings file that it sources, 7 sign-off configuration name (omu_900), 8 RTL patches, 9 bench patches,
# 10 sign-off alias (signoff-900).
# A grade's make variables ($(2), $(2)_RTL, ...) may be set before this file is read, as flow/views.mk does.
define speed_grade
$(2) ?= build/$(1)
$(2)_RTL_PATCHES = $(8)
$(2)_BENCH_PATCHES = $(9)
$(2)_RTL = $$(patsubst rtl/%,$$($(2))/rtl/%,$$(FROZEN_RTL))
$(2)_SDC = $(if $(4),$$($(2))/func.sdc,constraints/func.sdc)
$(2)_SETTINGS = $(5)
$(2)_SETTINGS_SOURCES = $(6)
$(2)_PERIOD = $(3)
$(2)_MAKE = $$(MAKE) --no-print-directory BUILD=$$($(2))/flow LATE=$$($(2))/late RTL_FILES="$$($(2)_RTL)" \
	FUNC_SDC=$$($(2)_SDC) GRADE_SETTINGS=$$($(2)_SETTINGS) SETTINGS_SOURCES="$$($(2)_SETTINGS_SOURCES)" \
	OUTLINE_DEF=$$(BUILD)/floorplan.def SAME_PINS_DEF=$$(BUILD)/floorplan.def CROSSING_PERIODS=$$($(2)_PERIOD)

.PHONY: $(1)-sources $(1)-synth $(1)-place $(1)-detail $(1)-finish $(1)-checks $(1)-eq $(1)-signoff $(1)-try $(1)-bench \
	$(1)-picture $(1)-skew $(1)-skew-bad $(1)-bumps $(1)-groups $(1)-label-loop $(1)-label-loop-bad \
	$(1)-ci $(1)-tree $(1)-maps $(10)

# SOURCES
# The RTL is a copy with the grade's patches applied. A grade with bench patches also gets a copy of the bench with
# them, in the same folder.
$$($(2))/sources.key: $$(FROZEN_RTL) $(if $(9),$$(wildcard tb/*.sv tb/macros/*.sv)) $(8) $(9) FORCE
	$$(content_key)

$$($(2))/rtl/omu.sv: $$($(2))/sources.key
	rm -rf $$($(2))/rtl $(if $(9),$$($(2))/tb) && mkdir -p $$($(2))/rtl
	cp rtl/*.sv $$($(2))/rtl/
	$(if $(9),cp -r tb/. $$($(2))/tb/)
	for patch in $(8) $(9); do patch -s -d $$($(2)) -p1 < $$$$patch || exit 1; done
	touch $$@

# The functional constraints at the grade's period; every other line is the base's.
ifneq ($(4),)
$$($(2)_SDC): constraints/func.sdc $(4)
	@mkdir -p $$(@D)
	patch -s -p1 -o - constraints/func.sdc < $(4) > $$@
	grep -q '^set core_period $(3)$$$$' $$@
endif

$(1)-sources: $$($(2))/rtl/omu.sv $$($(2)_SDC)

# LAYOUT
# The floorplan reads the base's floorplan for its die and pins, so the base is synthesized and floorplanned first.
$(1)-synth: $(1)-sources
	$$($(2)_MAKE) synth

$(1)-place: $(1)-sources $$(BUILD)/floorplan.def
	$$($(2)_MAKE) place

$(1)-detail: $(1)-sources $$(BUILD)/floorplan.def
	$$($(2)_MAKE) detail

$(1)-finish: $(1)-detail
	$$($(2)_MAKE) finish

# Worst setup slack by group of endpoints at the slow corner: $(2)_STAGE=place (global placement), detail, or final
# (the routed layout with its tree and extraction).
$(2)_STAGE ?= detail
$(1)-groups: $(1)-sources
	$$($(2)_MAKE) path-groups $$(if $$(filter final,$$($(2)_STAGE)),GROUPS_DATABASE=$$($(2))/late/final.odb \
		GROUPS_SPEF=$$($(2))/late/final.spef GROUPS_TREE=1,GROUPS_DATABASE=$$($(2))/flow/$$($(2)_STAGE).odb)

# CHECKS AND PROOF
# The base's own checks on the grade's layout, with the crossing bench at the grade's period, and the skew of the
# two handshake crossings on the routed layout against half the grade's period.
$(2)_SKEW = OMU_BUILD=$$($(2))/late OMU_DATABASE=$$($(2))/late/final.odb OMU_SPEF=$$($(2))/late/final.spef \
	OMU_SDC=$$($(2)_SDC) $$(LAYOUT) flow/crossing_skew.tcl

$(1)-skew: $(1)-finish flow/crossing_skew.tcl
	$$($(2)_SKEW) > $$($(2))/late/skew.log 2>&1 || (tail -n 20 $$($(2))/late/skew.log; exit 1)
	grep '^SKEW' $$($(2))/late/skew.log

# Must fail: the same measurement with a heavy load on the acknowledgement's last net.
$(1)-skew-bad: $(1)-finish flow/crossing_skew.tcl
	! OMU_CORRUPT=1 $$($(2)_SKEW) > $$($(2))/late/skew_bad.log 2>&1
	grep -E '^SKEW (slow|fast) .*skew' $$($(2))/late/skew_bad.log
	grep -q 'SKEW the two crossings differ' $$($(2))/late/skew_bad.log

# The labeling unit's decision loop at the grade's period, and a copy at 0.8 times it in which the loop among its own
# registers must fail, not only a path into them.
$(2)_LOOP = OMU_BUILD=$$($(2))/late OMU_DATABASE=$$($(2))/late/final.odb OMU_SPEF=$$($(2))/late/final.spef \
	OMU_SETTINGS=$$($(2)_SETTINGS) $$(LAYOUT) flow/label_loop.tcl

$(1)-label-loop: $(1)-finish flow/label_loop.tcl
	OMU_SDC=$$($(2)_SDC) $$($(2)_LOOP) > $$($(2))/late/label_loop.log 2>&1 || (tail -n 20 $$($(2))/late/label_loop.log; exit 1)
	grep '^LOOP' $$($(2))/late/label_loop.log

$(1)-label-loop-bad: $(1)-finish flow/label_loop.tcl
	sed 's/^set core_period $(3)$$$$/set core_period $$(shell awk "BEGIN { printf \"%.1f\", $(3) * 0.8 }")/' $$($(2)_SDC) > $$($(2))/late/func_short.sdc
	! cmp -s $$($(2)_SDC) $$($(2))/late/func_short.sdc
	! OMU_SDC=$$($(2))/late/func_short.sdc $$($(2)_LOOP) > $$($(2))/late/label_loop_bad.log 2>&1
	grep 'LOOP FAIL' $$($(2))/late/label_loop_bad.log
	grep -E '^LOOP loop +slack +-[0-9.]+ ps' $$($(2))/late/label_loop_bad.log

# The clock tree's arrivals at SS by unit, level, clock gate and port register, on the routed layout with its
# extraction, with the clock skew and the port skew measured as the sign-off measures them.
$(1)-tree: $(1)-finish flow/tree_report.tcl
	OMU_BUILD=$$($(2))/late OMU_DATABASE=$$($(2))/late/final.odb OMU_SPEF=$$($(2))/late/final.spef OMU_SDC=$$($(2)_SDC) \
		OMU_SETTINGS=$$($(2)_SETTINGS) $$(LAYOUT) flow/tree_report.tcl > $$($(2))/late/tree.log 2>&1 \
		|| (tail -n 20 $$($(2))/late/tree.log; exit 1)
	grep -E '^(FIGURE|ARRIVAL|PORT [0-9])' $$($(2))/late/tree.log

$(1)-checks: $(1)-finish
	status=0; \
	$$($(2)_MAKE) late-checks || status=1; \
	$$(MAKE) $(1)-skew || status=1; \
	$$(MAKE) $(1)-skew-bad || status=1; \
	$$(MAKE) $(1)-label-loop || status=1; \
	$$(MAKE) $(1)-label-loop-bad || status=1; \
	exit $$$$status

# The grade's routed netlist against its own RTL, with the hints of its own synthesis. It used no spare.
$(1)-eq: $(1)-finish
	$$(call prove,$$($(2))/eq,$$($(2))/late/final.v,$$($(2)_RTL),$$($(2))/flow/synth/stages)

# SIGN-OFF
# The supply sources follow the grade's own grid. $(1)-try runs the checks that closure moves in a few minutes.
$(1)-bumps: $(1)-detail flow/bumps.py
	$$(PYTHON) flow/bumps.py $$($(2))/flow/power.def signoff/$(7).toml

$(1)-try: $(1)-finish fix-sources
	$$(SIGNOFF) run signoff/$(7).toml --only slack,electrical,clocks --out build/signoff/$(1)_try

$(1)-signoff: $(1)-finish fix-sources
	$$(MAKE) $(1)-bumps
	$$(MAKE) $(1)-checks
	$$(MAKE) $(1)-eq
	$$(SIGNOFF) run signoff/$(7).toml --out build/signoff/$(7) $$(SIGNOFF_FLAGS)

$(10): $(1)-signoff

# The grade's RTL under its bench, as continuous integration runs it.
$(1)-bench: $(1)-sources fix-sources
	$$(SIGNOFF) run signoff/$(7).toml --only design,bench --out $$(BUILD)/signoff-$(1)-bench

# CONTINUOUS INTEGRATION
# The grade through global and detailed placement, held to the floorplan and scan check with the base's die, rows
# and pins, good and altered.
$(1)-ci: $(1)-detail
	$$($(2)_MAKE) check-floorplan
	! $$($(2)_MAKE) check-floorplan-bad > $$($(2))/check-floorplan-bad.log 2>&1
	grep -q '^FAIL pin .* the reference has it on' $$($(2))/check-floorplan-bad.log
	test $$$$(grep -c '^FAIL cluster .* lacks' $$($(2))/check-floorplan-bad.log) -eq 2

# DENSITY AND ROUTING USE MAPS
# The grade's global placement as a map of standard-cell density over free rows, and its routed layout as a map of
# the signal layers' use.
$(1)-maps: $$($(2))/late/final.def flow/density_map.py
	$$(PYTHON) flow/density_map.py $$($(2))/flow/place.def doc/$(7)_place_density.png --pixels 5 | tee $$($(2))/late/density_place.txt
	$$(PYTHON) flow/density_map.py $$($(2))/late/final.def doc/$(7)_route_use.png --routing --pixels 5 | tee $$($(2))/late/density_route.txt

# PICTURE
# doc/$(7)_routed.png is the routed grade, cut down to 900 pixels and 64 colours.
$(1)-picture: $$($(2))/late/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen OMU_DEF=$$($(2))/late/final.def OMU_PICTURE=$$($(2))/late/$(7)_routed.png \
		openroad -exit -no_init -threads 4 flow/picture.tcl > $$($(2))/late/picture.log 2>&1
	convert $$($(2))/late/$(7)_routed.png -resize 900x900 -colors 64 doc/$(7)_routed.png
endef

# FIXED BASE
# The base's constraints, and the base's settings with the outline and spare-cell rules of flow/fix.tcl. The fixed
# bench is copied with the sources, for every level that runs it.
$(eval $(call speed_grade,fix,FIX,1298.7,,flow/fix.tcl,flow/fix.tcl,omu_fix,$(FIX_RTL_PATCHES),$(FIX_BENCH_PATCHES),signoff-fix))

# 900 MHZ SPEED GRADE (specification "Speed grade at 900 MHz")
# The base's settings with the grade's spare-cell rules, and no RTL or bench patch of its own.
$(eval $(call speed_grade,g900,G900,1111.1,constraints/func_900.patch,flow/grade_900.tcl,flow/grade_900.tcl,omu_900,\
	$(FIX_RTL_PATCHES),,signoff-900))

# 1 GHZ SPEED GRADE (specification "Speed grade at 1 GHz")
# The 900 MHz grade's settings with those of flow/grade_1000.tcl on top.
G1000_RTL_PATCHES_LIST ?= $(FIX_RTL_PATCHES)
G1000_BENCH_PATCHES_LIST ?=
$(eval $(call speed_grade,g1000,G1000,1000.0,constraints/func_1000.patch,flow/grade_1000.tcl,\
	flow/grade_900.tcl flow/grade_1000.tcl,omu_1000,$(G1000_RTL_PATCHES_LIST),$(G1000_BENCH_PATCHES_LIST),signoff-1000))
