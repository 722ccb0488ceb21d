# METAL-ONLY FIX
# The core-reset fix of the APB crossing, made from spare cells on the routed base. Its RTL and bench are the frozen
# ones with the patches of this folder applied to a copy, and the copy is synthesized once more as the reference
# netlist of the sign-off's equivalence.
FIX ?= build/fix
FIX_BASE ?= $(LATE)/final
FIX_RTL = $(patsubst rtl/%,$(FIX)/rtl/%,$(FROZEN_RTL))
FIX_PATCHES = eco/fix_reset.patch eco/fix_bench.patch

.PHONY: fix-sources fix-synth fix fix-eq fix-signoff fix-bench-late fix-bench-hang

# SOURCES
$(FIX)/sources.key: $(FROZEN_RTL) $(wildcard tb/*.sv tb/macros/*.sv) $(FIX_PATCHES) FORCE
	$(content_key)

$(FIX)/rtl/omu.sv: $(FIX)/sources.key
	rm -rf $(FIX)/rtl $(FIX)/tb
	mkdir -p $(FIX)/rtl $(FIX)/tb
	cp rtl/*.sv $(FIX)/rtl/
	cp -r tb/. $(FIX)/tb/
	patch -s -d $(FIX) -p1 < eco/fix_reset.patch
	patch -s -d $(FIX) -p1 < eco/fix_bench.patch
	touch $@

fix-sources: $(FIX)/rtl/omu.sv

# STIMULUS MISS
# Must fail: a copy of the fixed bench in which one beat of the first profile asks goto_cycle for the cycle before
# its own, which has passed already. The beat still goes out in its planned cycle, so the stream is unchanged and the
# reported miss is the run's only error. The unaltered bench runs the same test first and must pass it.
FIX_LATE ?= build/fix-late
FIX_LATE_TEST ?= single_points
FIX_BENCH_FILES = omu_tb.sv omu_tb_apb.sv omu_tb_points.sv omu_tb_records.sv omu_tb_stimulus.sv
FIX_BENCH_DESIGN = $(CHECKS_BUILD)/cells.v $(MACRO_MODELS) $(FIX_RTL)
FIX_BENCH_RUN = $(PYTHON) checks/run_bench.py --passed "BENCH PASS" --failed "BENCH FAIL"

fix-bench-late: $(FIX)/rtl/omu.sv $(CHECKS_BUILD)/cells.v
	rm -rf $(FIX_LATE) && mkdir -p $(FIX_LATE)/tb
	cp $(addprefix $(FIX)/tb/,$(FIX_BENCH_FILES)) $(FIX_LATE)/tb/
	sed -i 's/if (kind == EVENT_GAP) next += 1;/&\n          if (p == 0 \&\& row == 0 \&\& beat == 100) goto_cycle(next - 1); else/' \
		$(FIX_LATE)/tb/omu_tb_stimulus.sv
	grep -q 'goto_cycle(next - 1); else' $(FIX_LATE)/tb/omu_tb_stimulus.sv
	$(FIX_BENCH_RUN) --failed "ERROR" --log $(FIX_LATE)/good.log -- $(SIMULATE_CHECK) omu_tb $(FIX_BENCH_DESIGN) \
		$(addprefix $(FIX)/tb/,$(FIX_BENCH_FILES)) +test=$(FIX_LATE_TEST)
	! $(FIX_BENCH_RUN) --log $(FIX_LATE)/late.log -- $(SIMULATE_CHECK) omu_tb $(FIX_BENCH_DESIGN) \
		$(addprefix $(FIX_LATE)/tb/,$(FIX_BENCH_FILES)) +test=$(FIX_LATE_TEST) > $(FIX_LATE)/late.out 2>&1
	grep -E '^ERROR stimulus: cycle [0-9]+ driven at [0-9]+$$' $(FIX_LATE)/late.log
	grep -E '^run $(FIX_LATE_TEST): .*, 1 errors$$' $(FIX_LATE)/late.log
	grep -x 'BENCH FAIL' $(FIX_LATE)/late.log

# SYNTHESIS
$(FIX)/synth.key: $(FIX)/sources.key constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_key)

$(FIX)/synth/omu.v: $(FIX)/synth.key $(FIX)/rtl/omu.sv
	@mkdir -p $(@D)
	printf '%s\n' $(FIX_RTL) > $(FIX)/synth/files.f
	$(SYNTHESIZE) $(FIX)/synth constraints/func.sdc $(FIX)/synth/files.f > $(FIX)/synth/synth.log 2>&1 \
		|| (tail -n 30 $(FIX)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(FIX)/synth/synth.log

fix-synth: $(FIX)/synth/omu.v

# ROUND
$(FIX)/round.key: $(FIX_BASE).def $(FIX_BASE).odb $(FIX_BASE).spef $(LATE_COMMON) eco/fix.tcl flow/stream.py FORCE
	$(content_key)

$(FIX)/round/final.def: $(FIX)/round.key
	@mkdir -p $(@D)
	OMU_BUILD=$(FIX)/round FIX_START=$(FIX_BASE).odb FIX_SPEF=$(FIX_BASE).spef FIX_SDC=constraints/func.sdc \
		$(LAYOUT) eco/fix.tcl > $(FIX)/round/round.log 2>&1 || (tail -n 30 $(FIX)/round/round.log; exit 1)
	$(PYTHON) flow/check_log.py $(FIX)/round/round.log
	grep '^FIX' $(FIX)/round/round.log

$(FIX)/round/final.odb $(FIX)/round/final.spef $(FIX)/round/final.v: $(FIX)/round/final.def ;

fix: $(FIX)/round/final.def

# EQUIVALENCE AND SIGN-OFF
# The hints come from the synthesis of the patched RTL. Those of the base's synthesis lead from the frozen RTL,
# and the proof ran out of its budget on them.
fix-eq: $(FIX)/round/final.def $(FIX)/synth/omu.v
	$(call prove,$(FIX)/eq,$(FIX)/round/final.v,$(FIX_RTL),$(FIX)/synth/stages,$(FIX)/round/registers.txt)

fix-signoff: $(FIX)/round/final.def $(FIX)/synth/omu.v
	$(MAKE) fix-eq
	$(SIGNOFF) run signoff/omu_fix.toml --out build/signoff/omu_fix $(SIGNOFF_FLAGS)

# WATCHDOG IN THE RESET SWEEP
# The reset sweep runs for a time that pclk sets, so the fixed bench's watchdog allows it its planned length at any
# clk_core period. The unaltered bench runs the sweep at the 1 GHz grade's period and must pass. Must fail: a copy
# whose first sweep write never comes, which the watchdog must end.
FIX_HANG ?= build/fix-hang
fix-bench-hang: $(FIX)/rtl/omu.sv $(CHECKS_BUILD)/cells.v
	rm -rf $(FIX_HANG) && mkdir -p $(FIX_HANG)/tb
	cp $(addprefix $(FIX)/tb/,$(FIX_BENCH_FILES)) $(FIX_HANG)/tb/
	sed -i 's/^    -> sweep_pulse;$$/&\n    if (trial == 0) wait (0);/' $(FIX_HANG)/tb/omu_tb_apb.sv
	grep -q 'if (trial == 0) wait (0);' $(FIX_HANG)/tb/omu_tb_apb.sv
	$(FIX_BENCH_RUN) --failed "ERROR" --log $(FIX_HANG)/good.log -- $(SIMULATE_CHECK) omu_tb $(FIX_BENCH_DESIGN) \
		$(addprefix $(FIX)/tb/,$(FIX_BENCH_FILES)) +test=reset_core +period_ns=1.0
	grep -E '^reset sweep, fixed contract, clk_core 1.000 ns' $(FIX_HANG)/good.log
	! $(FIX_BENCH_RUN) --log $(FIX_HANG)/hang.log -- $(SIMULATE_CHECK) omu_tb $(FIX_BENCH_DESIGN) \
		$(addprefix $(FIX_HANG)/tb/,$(FIX_BENCH_FILES)) +test=reset_core +period_ns=1.0 > $(FIX_HANG)/hang.out 2>&1
	grep -E '^ERROR watchdog: ' $(FIX_HANG)/hang.log
	grep -x 'BENCH FAIL' $(FIX_HANG)/hang.log

