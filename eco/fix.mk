# FIXED FUNCTION
# The fixed function is the frozen RTL with the RTL patches of this folder applied to a copy, and its bench is the
# frozen bench with the bench patches. The fixed base is laid out from that copy by the rules of flow/grade.mk, which
# also make the copy (fix-sources).
FIX ?= build/fix
FIX_RTL_PATCHES ?= eco/fix_reset.patch eco/fix_bounds.patch
FIX_BENCH_PATCHES ?= eco/fix_bench.patch

.PHONY: fix fix-bench-late fix-bench-hang fix-bench-wrap

fix: fix-finish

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

# PROFILE NUMBER WRAP
# The fixed bench's profile_wrap run on the fixed RTL must pass. Must fail: the same run on a copy with the mend of
# the y bounds taken out, whose records then carry unsigned bounds. Only beat 0 of the two records, which holds the
# bounds, may differ.
FIX_WRAP ?= build/fix-wrap
fix-bench-wrap: $(FIX)/rtl/omu.sv $(CHECKS_BUILD)/cells.v
	rm -rf $(FIX_WRAP) && mkdir -p $(FIX_WRAP)
	cp -r $(FIX)/rtl $(FIX_WRAP)/
	patch -s -R -d $(FIX_WRAP) -p1 < eco/fix_bounds.patch
	! grep -q y_first $(FIX_WRAP)/rtl/omu_feature.sv
	$(FIX_BENCH_RUN) --failed "ERROR" --log $(FIX_WRAP)/mended.log -- $(SIMULATE_CHECK) omu_tb $(FIX_BENCH_DESIGN) \
		$(addprefix $(FIX)/tb/,$(FIX_BENCH_FILES)) +test=profile_wrap
	! $(FIX_BENCH_RUN) --log $(FIX_WRAP)/unmended.log -- $(SIMULATE_CHECK) omu_tb $(CHECKS_BUILD)/cells.v $(MACRO_MODELS) \
		$(patsubst $(FIX)/%,$(FIX_WRAP)/%,$(FIX_RTL)) $(addprefix $(FIX)/tb/,$(FIX_BENCH_FILES)) +test=profile_wrap \
		> $(FIX_WRAP)/unmended.out 2>&1
	grep -E '^ERROR records cycle [0-9]+: record [01] \(label [12]\) beat 0: ' $(FIX_WRAP)/unmended.log
	test $$(grep -c '^ERROR' $(FIX_WRAP)/unmended.log) -eq 2
	test $$(grep -c -E '^ERROR records cycle [0-9]+: record [01] \(label [12]\) beat 0: ' $(FIX_WRAP)/unmended.log) -eq 2
	grep -E '^run profile_wrap: .*, 2 errors$$' $(FIX_WRAP)/unmended.log
	grep -x 'BENCH FAIL' $(FIX_WRAP)/unmended.log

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

