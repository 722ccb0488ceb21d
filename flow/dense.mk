# DENSE DERIVATIVE
# The dense derivative is the function of the fixed base (the frozen RTL with FIX_RTL_PATCHES) at open-object
# capacity 192 (eco/dense_capacity.patch), implemented again from synthesis with clk_core at 1.25 ns as a drop-in
# for the compact derivative: the compact derivative's die, core and pins (specification "Dense derivative"). It
# runs the compact derivative's floorplan script and settings, with the few settings of flow/dense.tcl on top, and
# the compact derivative's constraints. The other configurations build as before.
DENSE ?= build/dense
DENSE_RTL_PATCHES = $(FIX_RTL_PATCHES) eco/dense_capacity.patch
DENSE_BENCH_PATCHES = eco/fix_bench.patch eco/dense_bench.patch
DENSE_RTL = $(patsubst rtl/%,$(DENSE)/rtl/%,$(FROZEN_RTL))
DENSE_SDC = $(DENSE)/func.sdc
DENSE_SETTINGS = flow/dense.tcl
DENSE_SETTINGS_SOURCES = flow/compact.tcl flow/dense.tcl
DENSE_PERIOD = 1250.0
DENSE_MAKE = $(MAKE) --no-print-directory BUILD=$(DENSE)/flow LATE=$(DENSE)/late RTL_FILES="$(DENSE_RTL)" \
	FUNC_SDC=$(DENSE_SDC) GRADE_SETTINGS=$(DENSE_SETTINGS) SETTINGS_SOURCES="$(DENSE_SETTINGS_SOURCES)" \
	FLOORPLAN_SCRIPT=flow/floorplan_compact.tcl OUTLINE_DEF=$(COMPACT)/flow/floorplan.def \
	PIN_ORDER_DEF=$(BUILD)/floorplan.def CROSSING_PERIODS=$(DENSE_PERIOD)

.PHONY: dense-cases dense-sources dense-synth dense-floorplan dense-place dense-detail dense-finish dense-checks dense-maps \
	dense-check-floorplan dense-check-floorplan-bad dense-eq dense-signoff dense-try dense-bench dense-picture \
	dense-ci dense-skew dense-skew-bad dense-groups dense-label-loop dense-label-loop-bad dense-regions dense-tree signoff-dense \
	dense-bench-wrap

# SOURCES
# The RTL and the bench are copies with their patches applied; the bench reads the cases that the model writes at
# capacity 192.
$(DENSE)/sources.key: $(FROZEN_RTL) $(wildcard tb/*.sv tb/macros/*.sv) $(DENSE_RTL_PATCHES) $(DENSE_BENCH_PATCHES) FORCE
	$(content_key)

$(DENSE)/rtl/omu.sv: $(DENSE)/sources.key
	rm -rf $(DENSE)/rtl $(DENSE)/tb && mkdir -p $(DENSE)/rtl $(DENSE)/tb
	cp rtl/*.sv $(DENSE)/rtl/
	cp -r tb/. $(DENSE)/tb/
	for patch in $(DENSE_RTL_PATCHES) $(DENSE_BENCH_PATCHES); do patch -s -d $(DENSE) -p1 < $$patch || exit 1; done
	grep -q 'parameter int OBJECT_CAPACITY = 192' $@
	for file in omu_tb omu_tb_apb omu_tb_points omu_tb_records omu_tb_stimulus; do \
		grep -q '"tests/cases/dense/"' $(DENSE)/tb/$$file.sv || { echo "$$file reads no dense case"; exit 1; }; \
	done
	grep -q 'FIGURE open_objects' $(DENSE)/tb/omu_tb.sv
	touch $@

# The model writes the dense bench's cases at capacity 192 into tests/cases/dense. They are written again into the
# build folder here, and any difference from the committed ones fails.
dense-cases:
	rm -rf $(DENSE)/cases && mkdir -p $(DENSE)/cases
	$(PYTHON) model/make_cases.py --capacity 192 --out $(DENSE)/cases > $(DENSE)/cases.log
	diff -r tests/cases/dense $(DENSE)/cases

# The functional constraints are the compact derivative's: clk_core at 1.25 ns, every other line the base's.
$(DENSE_SDC): constraints/func.sdc constraints/func_compact.patch
	@mkdir -p $(@D)
	patch -s -p1 -o - constraints/func.sdc < constraints/func_compact.patch > $@
	grep -q '^set core_period $(DENSE_PERIOD)$$' $@

dense-sources: $(DENSE)/rtl/omu.sv $(DENSE_SDC)

# LAYOUT
# The floorplan reads the compact derivative's floorplan for its die, core and pins, so the compact derivative is
# synthesized and floorplanned first (and the base before it, whose pin order the compact derivative keeps).
dense-synth: dense-sources
	$(DENSE_MAKE) synth

dense-floorplan: dense-sources
	$(MAKE) compact-floorplan
	$(DENSE_MAKE) floorplan

dense-place: dense-floorplan
	$(DENSE_MAKE) place

dense-detail: dense-floorplan
	$(DENSE_MAKE) detail

dense-finish: dense-detail
	$(DENSE_MAKE) finish

# Worst setup slack by group of endpoints at the slow corner: DENSE_STAGE=place (global placement), detail, or
# final (the routed layout with its tree and extraction).
DENSE_STAGE ?= place
dense-groups: dense-sources
	$(DENSE_MAKE) path-groups $(if $(filter final,$(DENSE_STAGE)),GROUPS_DATABASE=$(DENSE)/late/final.odb \
		GROUPS_SPEF=$(DENSE)/late/final.spef GROUPS_TREE=1,GROUPS_DATABASE=$(DENSE)/flow/$(DENSE_STAGE).odb)

# CHECKS AND PROOF
# The base's own checks on the dense derivative's layout, with its settings, the base's pin order and the compact
# derivative's routed layout for the die and every pin; the crossing bench at 1.25 ns; and the skew of the two
# handshake crossings on the routed layout against half the period.
DENSE_CHECK = CHECK_SETTINGS="$(DENSE_SETTINGS_SOURCES)" SAME_PINS_DEF=$(COMPACT)/late/final.def

dense-check-floorplan: dense-detail compact-finish
	$(DENSE_MAKE) $(DENSE_CHECK) check-floorplan

# Must fail on the utilization, the memory turned on its side, the pins out of order and off the compact
# derivative's places, the pin on another layer and the two spare clusters.
dense-check-floorplan-bad: dense-detail compact-finish
	! $(DENSE_MAKE) $(DENSE_CHECK) check-floorplan-bad > $(DENSE)/check-floorplan-bad.log 2>&1
	grep -E '^FAIL (utilization|.* has orientation E|pins of the east edge|pin .* is on|cluster .* lacks)' \
		$(DENSE)/check-floorplan-bad.log
	grep -q '^FAIL utilization at the floorplan is ' $(DENSE)/check-floorplan-bad.log
	grep -q '^FAIL pins of the east edge are out of the reference order' $(DENSE)/check-floorplan-bad.log
	grep -q '^FAIL pin .* the reference has it on' $(DENSE)/check-floorplan-bad.log
	grep -q '^FAIL pin clk_core has the shape' $(DENSE)/check-floorplan-bad.log
	grep -q '^FAIL pin rec_ready is OUTPUT' $(DENSE)/check-floorplan-bad.log
	grep -q 'has orientation E' $(DENSE)/check-floorplan-bad.log
	test $$(grep -c '^FAIL cluster .* lacks' $(DENSE)/check-floorplan-bad.log) -eq 2

DENSE_SKEW = OMU_BUILD=$(DENSE)/late OMU_DATABASE=$(DENSE)/late/final.odb OMU_SPEF=$(DENSE)/late/final.spef \
	OMU_SDC=$(DENSE_SDC) $(LAYOUT) flow/crossing_skew.tcl

dense-skew: dense-finish flow/crossing_skew.tcl
	$(DENSE_SKEW) > $(DENSE)/late/skew.log 2>&1 || (tail -n 20 $(DENSE)/late/skew.log; exit 1)
	grep '^SKEW' $(DENSE)/late/skew.log

# Must fail: the same measurement with a heavy load on the acknowledgement's last net.
dense-skew-bad: dense-finish flow/crossing_skew.tcl
	! OMU_CORRUPT=1 $(DENSE_SKEW) > $(DENSE)/late/skew_bad.log 2>&1
	grep -E '^SKEW (slow|fast) .*skew' $(DENSE)/late/skew_bad.log
	grep -q 'SKEW the two crossings differ' $(DENSE)/late/skew_bad.log

dense-checks: dense-finish compact-finish
	status=0; \
	$(DENSE_MAKE) $(DENSE_CHECK) late-checks || status=1; \
	$(PYTHON) flow/outline_digest.py $(DENSE)/late/final.def --expect flow/compact_outline.sha256 || status=1; \
	$(MAKE) dense-label-loop || status=1; \
	$(MAKE) dense-label-loop-bad || status=1; \
	$(MAKE) dense-skew || status=1; \
	$(MAKE) dense-skew-bad || status=1; \
	exit $$status

# The dense derivative's routed netlist against its own RTL, with the hints of its own synthesis.
dense-eq: dense-finish
	$(call prove,$(DENSE)/eq,$(DENSE)/late/final.v,$(DENSE_RTL),$(DENSE)/flow/synth/stages)

# SIGN-OFF
# The supply sources follow the dense derivative's own grid. dense-try runs the checks that closure moves.
dense-bumps: dense-detail flow/bumps.py
	$(PYTHON) flow/bumps.py $(DENSE)/flow/power.def signoff/omu_dense.toml

dense-try: dense-finish
	$(SIGNOFF) run signoff/omu_dense.toml --only slack,electrical,clocks --out build/signoff/dense_try

dense-bench: dense-sources
	$(SIGNOFF) run signoff/omu_dense.toml --only design,bench --out $(BUILD)/signoff-dense-bench

# PROFILE NUMBER WRAP
# The sign-off takes twelve runs of a bench at most, and the dense bench has twelve without profile_wrap, so that
# run goes here: it must pass on the dense RTL and fail on a copy with the mend of the y bounds taken out, on the
# two records' beat 0 and on the open-objects count that their wrong spans give.
DENSE_WRAP ?= build/dense-wrap
dense-bench-wrap: dense-sources $(CHECKS_BUILD)/cells.v
	rm -rf $(DENSE_WRAP) && mkdir -p $(DENSE_WRAP)
	cp -r $(DENSE)/rtl $(DENSE_WRAP)/
	patch -s -R -d $(DENSE_WRAP) -p1 < eco/fix_bounds.patch
	! grep -q y_first $(DENSE_WRAP)/rtl/omu_feature.sv
	$(FIX_BENCH_RUN) --failed "ERROR" --log $(DENSE_WRAP)/mended.log -- $(SIMULATE_CHECK) omu_tb $(CHECKS_BUILD)/cells.v \
		$(MACRO_MODELS) $(DENSE_RTL) $(addprefix $(DENSE)/tb/,$(FIX_BENCH_FILES)) +test=profile_wrap
	! $(FIX_BENCH_RUN) --log $(DENSE_WRAP)/unmended.log -- $(SIMULATE_CHECK) omu_tb $(CHECKS_BUILD)/cells.v $(MACRO_MODELS) \
		$(patsubst $(DENSE)/%,$(DENSE_WRAP)/%,$(DENSE_RTL)) $(addprefix $(DENSE)/tb/,$(FIX_BENCH_FILES)) +test=profile_wrap \
		> $(DENSE_WRAP)/unmended.out 2>&1
	test $$(grep -c -E '^ERROR records cycle [0-9]+: record [01] \(label [12]\) beat 0: ' $(DENSE_WRAP)/unmended.log) -eq 2
	test $$(grep -c -E '^ERROR records: 2 records hold profile ' $(DENSE_WRAP)/unmended.log) -eq 2
	test $$(grep -c '^ERROR' $(DENSE_WRAP)/unmended.log) -eq 4
	grep -E '^run profile_wrap: .*, 4 errors$$' $(DENSE_WRAP)/unmended.log
	grep -x 'BENCH FAIL' $(DENSE_WRAP)/unmended.log

dense-signoff: dense-finish compact-finish
	$(MAKE) dense-bumps
	$(MAKE) dense-checks
	$(MAKE) dense-eq
	$(SIGNOFF) run signoff/omu_dense.toml --out build/signoff/omu_dense $(SIGNOFF_FLAGS)

signoff-dense: dense-signoff

# CONTINUOUS INTEGRATION
# The dense derivative's bench, and its floorplan through global and detailed placement held to the floorplan and
# scan check, good and altered. The pins are compared with the compact derivative's floorplan here, since continuous
# integration routes neither derivative.
dense-ci: dense-detail
	$(MAKE) dense-cases
	$(MAKE) dense-bench
	$(MAKE) dense-bench-wrap
	$(PYTHON) flow/outline_digest.py $(DENSE)/flow/detail.def --expect flow/compact_outline.sha256
	$(DENSE_MAKE) $(DENSE_CHECK) SAME_PINS_DEF=$(COMPACT)/flow/floorplan.def check-floorplan
	! $(DENSE_MAKE) $(DENSE_CHECK) SAME_PINS_DEF=$(COMPACT)/flow/floorplan.def check-floorplan-bad \
		> $(DENSE)/check-floorplan-bad.log 2>&1
	grep -q '^FAIL pin .* the reference has it on' $(DENSE)/check-floorplan-bad.log
	test $$(grep -c '^FAIL cluster .* lacks' $(DENSE)/check-floorplan-bad.log) -eq 2

# DENSITY AND ROUTING USE MAPS
# The dense derivative's global placement as a map of standard-cell density over free rows, and, once routed, its
# signal layers' use.
dense-place-map: $(DENSE)/flow/place.def flow/density_map.py
	$(PYTHON) flow/density_map.py $(DENSE)/flow/place.def doc/omu_dense_place_density.png --pixels 5 \
		| tee $(DENSE)/flow/density_place.txt

dense-maps: dense-place-map $(DENSE)/late/final.def
	$(PYTHON) flow/density_map.py $(DENSE)/late/final.def doc/omu_dense_route_use.png --routing --pixels 5 \
		| tee $(DENSE)/late/density_route.txt

# PICTURE
# doc/omu_dense_routed.png is the routed dense derivative, cut down to 900 pixels and 64 colours.
dense-picture: $(DENSE)/late/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen OMU_DEF=$(DENSE)/late/final.def OMU_PICTURE=$(DENSE)/late/omu_dense_routed.png \
		openroad -exit -no_init -threads 4 flow/picture.tcl > $(DENSE)/late/picture.log 2>&1
	convert $(DENSE)/late/omu_dense_routed.png -resize 900x900 -colors 64 doc/omu_dense_routed.png

# LABEL LOOP
# The label decision loop's worst paths at the slow corner on the routed layout.
dense-label-loop: dense-finish flow/label_loop.tcl
	OMU_BUILD=$(DENSE)/late OMU_DATABASE=$(DENSE)/late/final.odb OMU_SPEF=$(DENSE)/late/final.spef OMU_SDC=$(DENSE_SDC) \
		OMU_SETTINGS=$(DENSE_SETTINGS) $(LAYOUT) flow/label_loop.tcl > $(DENSE)/late/label_loop.log 2>&1 \
		|| (tail -n 20 $(DENSE)/late/label_loop.log; exit 1)
	grep '^LOOP' $(DENSE)/late/label_loop.log

# REGIONS
# Cell density (and, on a routed layout, the signal layers' use) of the logic regions of the compact floorplan,
# which the dense derivative shares: REGIONS_DEF names the layout.
DENSE_REGIONS = west_pin_gap:2.16,88.42,67.44,125.42 lane_channels_north:21.04,127.58,29.68,211.68 \
	lane_channels_south:21.04,2.16,29.68,86.26 result_channel:69.60,45.07,77.21,211.68 \
	calib_channel:124.35,45.07,132.99,211.68 feature_channel:180.13,45.07,187.74,211.68 \
	corridor:69.60,2.16,193.75,42.91 east_region:180.13,46.32,252.83,125.52 \
	feature_pin_channel:208.78,127.68,217.42,211.68 label_pin_channel:225.31,2.16,233.95,44.16
REGIONS_DEF ?= $(DENSE)/flow/place.def
dense-regions:
	$(PYTHON) flow/region_density.py $(REGIONS_DEF) $(foreach region,$(DENSE_REGIONS),--region $(region)) \
		$(if $(filter %final.def,$(REGIONS_DEF)),--routing)

# The clock tree's arrivals at SS by unit, level, clock gate, region and port register on the routed layout (run
# record "Dense derivative", clock and port skew).
dense-tree: dense-finish flow/tree_report.tcl
	OMU_BUILD=$(DENSE)/late OMU_DATABASE=$(DENSE)/late/final.odb OMU_SPEF=$(DENSE)/late/final.spef OMU_SDC=$(DENSE_SDC) \
		OMU_SETTINGS=$(DENSE_SETTINGS) OMU_REGIONS="$(DENSE_REGIONS)" $(LAYOUT) flow/tree_report.tcl > $(DENSE)/late/tree.log 2>&1 \
		|| (tail -n 20 $(DENSE)/late/tree.log; exit 1)
	grep -E '^(FIGURE|ARRIVAL|PORT [0-9])' $(DENSE)/late/tree.log

# Must fail: the same loop with clk_core at 0.9 ns.
dense-label-loop-bad: dense-finish flow/label_loop.tcl
	sed 's/^set core_period $(DENSE_PERIOD)$$/set core_period 900.0/' $(DENSE_SDC) > $(DENSE)/late/func_900ps.sdc
	grep -q '^set core_period 900.0$$' $(DENSE)/late/func_900ps.sdc
	! OMU_BUILD=$(DENSE)/late OMU_DATABASE=$(DENSE)/late/final.odb OMU_SPEF=$(DENSE)/late/final.spef \
		OMU_SDC=$(DENSE)/late/func_900ps.sdc OMU_SETTINGS=$(DENSE_SETTINGS) $(LAYOUT) flow/label_loop.tcl \
		> $(DENSE)/late/label_loop_bad.log 2>&1
	grep 'LOOP FAIL' $(DENSE)/late/label_loop_bad.log
