# CLOCK TREE, ROUTING AND FINISH
# These stages start from the placed design and write to a folder of their own. PLACED names the database and DEF
# they start from, without extension.
LATE ?= build/late
FIX ?= build/fix
PLACED ?= $(BUILD)/detail
SYNTH_NETLIST ?= $(BUILD)/synth/omu.v
LATE_COMMON = flow/late_setup.tcl flow/settings.tcl flow/checks.tcl $(FUNC_SDC) $(SETTINGS_SOURCES)

.PHONY: cts route finish late-checks base-eq signoff-base signoff routed-picture

# Each stage reruns only when the content of its script, the shared files or the stage before it changes.
$(LATE)/cts.key: $(PLACED).def $(SYNTH_NETLIST) $(LATE_COMMON) flow/cts.tcl FORCE
	$(content_key)
$(LATE)/route.key: $(LATE)/cts.key $(LATE_COMMON) flow/route.tcl FORCE
	$(content_key)
$(LATE)/finish.key: $(LATE)/route.key $(LATE_COMMON) flow/finish.tcl flow/stream.py FORCE
	$(content_key)

# The synthesized netlist is kept beside the layout made from it, for the sign-off's comparison.
$(LATE)/cts.def: $(LATE)/cts.key
	OMU_BUILD=$(LATE) OMU_SDC=$(FUNC_SDC) OMU_SETTINGS=$(GRADE_SETTINGS) OMU_START=$(PLACED).odb $(LAYOUT) flow/cts.tcl > $(LATE)/cts.log 2>&1 \
		|| (tail -n 30 $(LATE)/cts.log; exit 1)
	$(PYTHON) flow/check_log.py $(LATE)/cts.log
	cp $(SYNTH_NETLIST) $(LATE)/synth.v

$(LATE)/route.def: $(LATE)/route.key $(LATE)/cts.def
	OMU_BUILD=$(LATE) OMU_SDC=$(FUNC_SDC) OMU_SETTINGS=$(GRADE_SETTINGS) $(LAYOUT) flow/route.tcl > $(LATE)/route.log 2>&1 \
		|| (tail -n 30 $(LATE)/route.log; exit 1)
	$(PYTHON) flow/check_log.py $(LATE)/route.log

$(LATE)/final.def: $(LATE)/finish.key $(LATE)/route.def
	OMU_BUILD=$(LATE) OMU_SDC=$(FUNC_SDC) OMU_SETTINGS=$(GRADE_SETTINGS) $(LAYOUT) flow/finish.tcl > $(LATE)/finish.log 2>&1 \
		|| (tail -n 30 $(LATE)/finish.log; exit 1)
	$(PYTHON) flow/check_log.py $(LATE)/finish.log

$(LATE)/final.odb $(LATE)/final.spef $(LATE)/final.v: $(LATE)/final.def ;

cts: $(LATE)/cts.def
route: $(LATE)/route.def
finish: $(LATE)/final.def

# CHECKS AND SIGN-OFF
# The project's own checks run on the final layout, the floorplan rules still hold on it, and the router's checker
# finds no marker in it. Every check runs, and the target fails if any of them failed.
LATE_CHECKS = CHECKS_BUILD=$(LATE)/checks SCAN_NETLIST=$(LATE)/final.v FOUR_STATE_NETLISTS="$(LATE)/synth.v $(LATE)/final.v" \
	VT_DESIGN=$(LATE)/final.def CLOCK_TREE_DEF=$(LATE)/final.def DROP_DEF=$(LATE)/final.def

late-checks: $(LATE)/final.def
	status=0; \
	$(MAKE) -k checks $(LATE_CHECKS) || status=1; \
	$(PYTHON) flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(LATE)/final.def \
		--spares $(BUILD)/spares.txt $(CHECK_FLOORPLAN_OPTIONS) || status=1; \
	grep '^DRC' $(LATE)/finish.log; grep -q '^DRC 0 markers' $(LATE)/finish.log || status=1; \
	exit $$status

# The routed base against its RTL, with the job that proves every handed-over netlist.
base-eq: $(LATE)/final.def
	$(call prove,$(LATE)/eq,$(LATE)/final.v,$(RTL_FILES),$(BUILD)/synth/stages)

# The base's own checks, its proof and its whole sign-off, in that order. The supply sources of both configurations are first
# written again from this build's grid. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff-base: $(LATE)/final.def
	$(MAKE) bumps
	$(MAKE) late-checks
	$(MAKE) base-eq
	$(SIGNOFF) run signoff/omu.toml --out build/signoff/omu $(SIGNOFF_FLAGS)

# Everything from a clean checkout: the base from synthesis to GDS and its sign-off, the fixed base from synthesis on
# the base's die and pins with its checks, proof and sign-off, then the 800 MHz round on the fixed base with its proof,
# change count and sign-off, the 900 MHz and 1 GHz grades and the compact and dense derivatives, each from synthesis
# with its checks, proof and sign-off. The stages that several levels read are built first: the routed base (the
# frozen pins of the fixed base and the grades), the compact derivative's floorplan (the dense derivative's outline)
# and the fixed bench. The levels then go in three lanes, each lane in order and on its own folders. Layout keeps its
# thread count, so that every database is the same as in a serial run, and each whole sign-off gets SIGNOFF_CORES
# cores. A lane stops at its first failing step, and the chain fails if any lane failed. Two lanes run at a time:
# three whole sign-offs side by side took up to 45 GB of a 47 GB machine, and one was ended by the kernel when another
# job ran beside them.
SIGNOFF_LANES ?= 2
SIGNOFF_CORES ?= 7
LANE_MAKE = $(MAKE) -j1 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)"

.PHONY: signoff-lane-base signoff-lane-grades signoff-lane-derivatives

signoff:
	$(MAKE) -j1 finish compact-floorplan fix-sources
	$(MAKE) -j$(SIGNOFF_LANES) -k signoff-lane-base signoff-lane-grades signoff-lane-derivatives
	@echo "SIGNOFF CHAIN PASS base, fix, 800 MHz round, 900 MHz grade, 1 GHz grade, compact derivative and dense derivative"

signoff-lane-base:
	$(LANE_MAKE) signoff-base > build/signoff-lane-base.log 2>&1 || (tail -n 40 build/signoff-lane-base.log; exit 1)
	$(LANE_MAKE) fix-signoff >> build/signoff-lane-base.log 2>&1 || (tail -n 40 build/signoff-lane-base.log; exit 1)
	$(LANE_MAKE) eco-signoff >> build/signoff-lane-base.log 2>&1 || (tail -n 40 build/signoff-lane-base.log; exit 1)
	grep '^SIGNOFF' build/signoff-lane-base.log

signoff-lane-grades:
	$(LANE_MAKE) signoff-900 > build/signoff-lane-grades.log 2>&1 || (tail -n 40 build/signoff-lane-grades.log; exit 1)
	$(LANE_MAKE) signoff-1000 >> build/signoff-lane-grades.log 2>&1 || (tail -n 40 build/signoff-lane-grades.log; exit 1)
	grep '^SIGNOFF' build/signoff-lane-grades.log

signoff-lane-derivatives:
	$(LANE_MAKE) signoff-compact > build/signoff-lane-derivatives.log 2>&1 || (tail -n 40 build/signoff-lane-derivatives.log; exit 1)
	$(LANE_MAKE) signoff-dense >> build/signoff-lane-derivatives.log 2>&1 || (tail -n 40 build/signoff-lane-derivatives.log; exit 1)
	grep '^SIGNOFF' build/signoff-lane-derivatives.log

# PICTURE
# doc/omu_routed.png is this picture of the fixed base, cut down to 900 pixels and 64 colours.
routed-picture: $(FIX)/late/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen OMU_DEF=$(FIX)/late/final.def OMU_PICTURE=$(FIX)/late/omu_routed.png \
		openroad -exit -no_init -threads 4 flow/picture.tcl > $(FIX)/late/picture.log 2>&1
	convert $(FIX)/late/omu_routed.png -resize 900x900 -colors 64 doc/omu_routed.png
