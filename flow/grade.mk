# faster ch_clk grade
# ch_clk may run at any period from 941 ps, equal to sys_clk's. The switch,
# latency and top-bench checks are repeated at 941 ps and at 930 ps, since
# the two clocks are asynchronous and ch_clk may be the faster of the two.
# Every bench takes the period as +ch_period_ps.
GRADE_PERIODS := 941 930
# The gate-level switch runs at the timed period alone: 930 ps lies outside
# what the layout is timed for, and its run is kept as a record only.
GRADE_SWITCH_PERIODS := 941
GRADE_DIR = $(CHECK_DIR)/grade
GRADE_NETLIST_DIR = $(CHECK_OUT)/grade
grade_period = +ch_period_ps=$(1)

# eng_clk mux switches at each corner's delays and each period
# The runs take check-switch's SDF, select and force registers, and its
# classes of timing-check violations, under the bench's own scope.
GRADE_SWITCH_DIR = $(GRADE_NETLIST_DIR)/switch
GRADE_SWITCH_BENCH := tb/adare_switch_tb.sv tb/adare_grade_switch_tb.sv
GRADE_SWITCH_SCOPE := adare_grade_switch_tb.dut

$(GRADE_SWITCH_DIR)/switch_gates.svh: $(TOP_VIEW).v scripts/mux_gate_nets.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/mux_gate_nets.py $< dut $@

grade_switch_sim = timeout $(SWITCH_TIME_LIMIT_S) $(CHECK_SIM_RUN) $(SRAM_MODELS) $(call sim_top,adare_grade_switch_tb) \
  $(call sim_incdir,$(SWITCH_DIR)) $(call sim_incdir,$(GRADE_SWITCH_DIR)) $(call sim_seed,1)
# grade_switch_delays CORNER,REPORT
grade_switch_delays = $(CELL_MODELS) $(call sim_sdf,$(GRADE_SWITCH_SCOPE),$(SWITCH_DIR)/$(1).sdf) \
  $(call sim_timing_report,$(2))
# grade-switch-timing CORNER,REPORT,LOG[,TOP_NETLIST]
grade-switch-timing = $(call switch-timing,$(1),$(2),$(3),$(4)) --scope $(GRADE_SWITCH_SCOPE).

GRADE_SWITCH_INPUTS = $(call switch_sdf,$(SWITCH_CORNERS)) $(SWITCH_DIR)/switch_flops.svh \
  $(GRADE_SWITCH_DIR)/switch_gates.svh $(LEVEL_VIEWS) $(CELL_MODELS) $(GRADE_SWITCH_BENCH)

# grade-switch-run CORNER,PERIOD
grade-switch-run = $(call checked-run,$(GRADE_SWITCH_DIR)/switch_$(1)_$(2).log,$(grade_switch_sim) \
  $(call grade_switch_delays,$(1),$(GRADE_SWITCH_DIR)/timing_$(1)_$(2).txt) $(LANE_VIEW).v $(TOP_VIEW).v \
  $(GRADE_SWITCH_BENCH) +seed=1 $(call grade_period,$(2)) $(SWITCH_ARGS))

GRADE_SWITCH_LOGS = $(foreach corner,$(SWITCH_CORNERS),$(foreach period,$(GRADE_SWITCH_PERIODS),\
  $(corner):$(period):$(GRADE_SWITCH_DIR)/switch_$(corner)_$(period).log))

check-grade-switch: $(GRADE_SWITCH_INPUTS) $(SWITCH_TIMING_INPUTS) $(call switch_flat,$(SWITCH_CORNERS)) \
    scripts/switch_phases.py
	@status=0; \
	$(foreach corner,$(SWITCH_CORNERS),$(foreach period,$(GRADE_SWITCH_PERIODS),\
	  $(call grade-switch-run,$(corner),$(period)) || status=1; \
	  $(call checked-run,$(GRADE_SWITCH_DIR)/classes_$(corner)_$(period).txt,$(call grade-switch-timing,$(corner),\
	    $(GRADE_SWITCH_DIR)/timing_$(corner)_$(period).txt,$(GRADE_SWITCH_DIR)/switch_$(corner)_$(period).log)) \
	  || status=1;)) \
	$(PYTHON) scripts/switch_phases.py $(GRADE_SWITCH_LOGS) | tee $(GRADE_SWITCH_DIR)/phases.txt || status=1; \
	exit $$status

# A mux whose ch_clk gate is a plain AND gate must show a short phase at
# 930 ps, and one whose ch_clk gate never opens must fail the gates' check,
# although its lanes' last period still reads as the selected source's.
GRADE_SWITCH_BAD_ARGS := +switches=10

check-grade-switch-bad: $(call switch_sdf,SS) $(SWITCH_DIR)/switch_flops.svh $(GRADE_SWITCH_DIR)/switch_gates.svh \
    $(LEVEL_VIEWS) $(CELL_MODELS) $(GRADE_SWITCH_BENCH) tests/cases/mux_plain_gate.py tests/cases/mux_ch_gate_off.py
	@mkdir -p $(GRADE_SWITCH_DIR)/bad
	@$(PYTHON) tests/cases/mux_plain_gate.py $(TOP_VIEW).v $(GRADE_SWITCH_DIR)/bad/plain_gate_$(TOP).v
	@$(PYTHON) tests/cases/mux_ch_gate_off.py $(TOP_VIEW).v $(GRADE_SWITCH_DIR)/bad/gate_off_$(TOP).v
	@status=0; \
	$(call expect-failure,$(GRADE_SWITCH_DIR)/bad/plain_gate.log,$(grade_switch_sim) \
	  $(call grade_switch_delays,SS,$(GRADE_SWITCH_DIR)/bad/timing_plain_gate.txt) $(LANE_VIEW).v \
	  $(GRADE_SWITCH_DIR)/bad/plain_gate_$(TOP).v $(GRADE_SWITCH_BENCH) +seed=1 $(call grade_period,930) \
	  $(GRADE_SWITCH_BAD_ARGS),FAIL switch: shortest phase) || status=1; \
	$(call expect-failure,$(GRADE_SWITCH_DIR)/bad/gate_off.log,$(grade_switch_sim) \
	  $(call grade_switch_delays,SS,$(GRADE_SWITCH_DIR)/bad/timing_gate_off.txt) $(LANE_VIEW).v \
	  $(GRADE_SWITCH_DIR)/bad/gate_off_$(TOP).v $(GRADE_SWITCH_BENCH) +seed=1 $(call grade_period,941) \
	  $(GRADE_SWITCH_BAD_ARGS),FAIL switch: after [0-9]+ of [0-9]+ switches the mux's gates) || status=1; \
	exit $$status

# NRZ to write-symbol latency, on the RTL and on the final netlist
GRADE_LATENCY_BENCH := tb/adare_grade_latency_tb.sv
grade_latency_sim = $(CHECK_SIM_RUN) $(CELL_MODELS_ZERO) $(SRAM_MODELS) $(SIM_NO_DELAYS) \
  $(call sim_top,adare_grade_latency_tb) $(call sim_seed,1)

check-grade-latency: $(CELL_MODELS_ZERO) $(TOP_RTL) $(LANE_VIEW).v $(TOP_VIEW).v $(GRADE_LATENCY_BENCH)
	@status=0; \
	$(foreach period,$(GRADE_PERIODS),\
	  $(call checked-run,$(GRADE_DIR)/latency/rtl_$(period).log,$(grade_latency_sim) $(TOP_RTL) \
	    $(GRADE_LATENCY_BENCH) $(call grade_period,$(period))) || status=1; \
	  $(call checked-run,$(GRADE_NETLIST_DIR)/latency_$(period).log,$(grade_latency_sim) $(LANE_VIEW).v $(TOP_VIEW).v \
	    $(GRADE_LATENCY_BENCH) $(call grade_period,$(period))) || status=1;) \
	exit $$status

# A write path with one more input register must fail the fixed latency at 941 ps.
check-grade-latency-bad: $(CELL_MODELS_ZERO) $(TOP_RTL) $(GRADE_LATENCY_BENCH) tests/cases/write_path_variant.py
	@$(PYTHON) tests/cases/write_path_variant.py late $(GRADE_DIR)/latency/bad $(TOP_RTL)
	@$(call expect-failure,$(GRADE_DIR)/latency/bad.log,$(grade_latency_sim) $$(cat $(GRADE_DIR)/latency/bad/files.txt) \
	  $(GRADE_LATENCY_BENCH) $(call grade_period,941),FAIL latency: write symbols from edge n\+4)

# the top bench at the new periods
# The locked bench runs unchanged, built as sign-off builds it, with the
# period companion bound into it. Each run is judged as sign-off judges a
# bench run, and must also carry the companion's PASS line. 1176 ps runs
# beside the new periods, to show the companion changes nothing there.
GRADE_BENCH_FILES := tb/adare_model.sv tb/adare_wpc_tb.sv tb/adare_grade_clock.sv
GRADE_BENCH_TESTS = $(shell $(PYTHON) -c 'import json; print(" ".join(arguments.split("=", 1)[1] \
  for arguments in json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"]))')
GRADE_SYS_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(TOP_DESIGN)"))["clocks"][0]["period_ns"])')
GRADE_BENCH_PERIODS := 1176 $(GRADE_PERIODS)
# "name" runs without +seed, as sign-off does, so the bench seeds from the test's name
GRADE_BENCH_SEEDS := name 1 2 3
GRADE_BENCH_TIME_LIMIT_S := 1800
GRADE_BENCH_DIR = $(GRADE_DIR)/bench

# grade-bench-build FOLDER,FILES
grade-bench-build = { mkdir -p $(1); $(BENCH_BUILD_RUN) $(call bench_build_dir,$(1)/build) $(call sim_top,adare_wpc_tb) \
  $(CELL_MODELS_ZERO) $(SRAM_MODELS) $(2) > $(1)/build.log 2>&1 \
  || { tail -5 $(1)/build.log; echo "FAIL bench: no build, see $(1)/build.log"; false; }; }

# grade-bench-run FOLDER,PLUSARGS
grade-bench-run = $(PYTHON) scripts/bench_verdict.py --time-limit-s $(GRADE_BENCH_TIME_LIMIT_S) --companion \
  $(foreach prefix,$(SIM_ERROR_PREFIXES),--error-prefix '$(prefix)') -- \
  $(call bench_program,$(1)/build,adare_wpc_tb) $(2) +period_ns=$(GRADE_SYS_PERIOD_NS)

$(call bench_program,$(GRADE_BENCH_DIR)/rtl/build,adare_wpc_tb): $(CELL_MODELS_ZERO) $(SRAM_MODELS) $(TOP_RTL) \
    $(GRADE_BENCH_FILES)
	@$(call grade-bench-build,$(GRADE_BENCH_DIR)/rtl,$(TOP_RTL) $(GRADE_BENCH_FILES))

check-grade-bench: $(call bench_program,$(GRADE_BENCH_DIR)/rtl/build,adare_wpc_tb) scripts/bench_verdict.py
	@status=0; results=$(GRADE_BENCH_DIR)/rtl/results.txt; : > $$results; \
	for period in $(GRADE_BENCH_PERIODS); do for seed in $(GRADE_BENCH_SEEDS); do for test in $(GRADE_BENCH_TESTS); do \
	  log=$(GRADE_BENCH_DIR)/rtl/$${period}_$${test}_$${seed}.log; \
	  seed_arg=$$(test $$seed = name || echo +seed=$$seed); \
	  if $(call grade-bench-run,$(GRADE_BENCH_DIR)/rtl,+test=$$test $$seed_arg $(call grade_period,$$period)) \
	      > $$log 2>&1; then verdict=pass; else verdict=FAIL; status=1; tail -1 $$log; fi; \
	  echo "$$period $$seed $$test $$verdict" >> $$results; \
	done; done; done; \
	awk '{ key = $$1 " ps, seed " $$2; runs[key]++; if ($$4 == "pass") passed[key]++; else failed[key] = failed[key] " " $$3 } \
	  END { for (key in runs) printf "%-20s %2d of %2d passed%s\n", key, passed[key], runs[key], \
	  failed[key] ? ", failed:" failed[key] : "" }' $$results | sort -n | tee $(GRADE_BENCH_DIR)/rtl/table.txt; \
	exit $$status

# the workload on the final netlists, as the SRAM clock check runs it
$(call bench_program,$(GRADE_NETLIST_DIR)/bench/build,adare_wpc_tb): $(CELL_MODELS_ZERO) $(SRAM_MODELS) \
    $(LANE_VIEW).v $(TOP_VIEW).v $(GRADE_BENCH_FILES)
	@$(call grade-bench-build,$(GRADE_NETLIST_DIR)/bench,$(LANE_VIEW).v $(TOP_VIEW).v rtl/adare_pkg.sv $(GRADE_BENCH_FILES))

check-grade-bench-netlist: $(call bench_program,$(GRADE_NETLIST_DIR)/bench/build,adare_wpc_tb) scripts/bench_verdict.py
	@status=0; \
	$(foreach period,$(GRADE_PERIODS),$(call checked-run,$(GRADE_NETLIST_DIR)/bench/workload_$(period).log,\
	  $(call grade-bench-run,$(GRADE_NETLIST_DIR)/bench,+test=workload $(call grade_period,$(period)))) || status=1;) \
	exit $$status

# An activity detector that samples ch_clk itself passes at 1176 ps and must
# fail the bench at 941 ps. A bench whose ch_clk generator no longer follows
# ch_period must fail the companion.
check-grade-bench-bad: $(CELL_MODELS_ZERO) $(SRAM_MODELS) $(TOP_RTL) $(GRADE_BENCH_FILES) scripts/bench_verdict.py \
    tests/cases/grade_variants.py tests/cases/bench_fixed_ch_period.py
	@$(PYTHON) tests/cases/grade_variants.py activity_level $(GRADE_BENCH_DIR)/bad_design/rtl $(TOP_RTL)
	@$(call grade-bench-build,$(GRADE_BENCH_DIR)/bad_design,$$(cat $(GRADE_BENCH_DIR)/bad_design/rtl/files.txt) \
	  $(GRADE_BENCH_FILES))
	@mkdir -p $(GRADE_BENCH_DIR)/bad_bench
	@$(PYTHON) tests/cases/bench_fixed_ch_period.py tb/adare_wpc_tb.sv $(GRADE_BENCH_DIR)/bad_bench/adare_wpc_tb.sv
	@$(call grade-bench-build,$(GRADE_BENCH_DIR)/bad_bench,$(TOP_RTL) tb/adare_model.sv \
	  $(GRADE_BENCH_DIR)/bad_bench/adare_wpc_tb.sv tb/adare_grade_clock.sv)
	@status=0; \
	$(call expect-failure,$(GRADE_BENCH_DIR)/bad_design/regs_941.log,$(call grade-bench-run,\
	  $(GRADE_BENCH_DIR)/bad_design,+test=regs $(call grade_period,941)),^MISMATCH) || status=1; \
	$(call expect-failure,$(GRADE_BENCH_DIR)/bad_bench/regs_941.log,$(call grade-bench-run,\
	  $(GRADE_BENCH_DIR)/bad_bench,+test=regs $(call grade_period,941)),^FAIL grade clock: ch_clk did not run at 941 ps) \
	  || status=1; \
	exit $$status

# directed crossing checks on the RTL
GRADE_CROSSINGS_BENCH := tb/adare_grade_crossings_tb.sv
GRADE_CROSSINGS_SEEDS := 1 2 3 4
grade_crossings_sim = $(CHECK_SIM_RUN) $(CELL_MODELS_ZERO) $(SRAM_MODELS) $(SIM_NO_DELAYS) \
  $(call sim_top,adare_grade_crossings_tb)

check-grade-crossings: $(CELL_MODELS_ZERO) $(TOP_RTL) $(GRADE_CROSSINGS_BENCH)
	@status=0; \
	$(foreach period,$(GRADE_BENCH_PERIODS),$(foreach seed,$(GRADE_CROSSINGS_SEEDS),\
	  $(call checked-run,$(GRADE_DIR)/crossings/$(period)_$(seed).log,$(grade_crossings_sim) $(call sim_seed,$(seed)) \
	    $(TOP_RTL) $(GRADE_CROSSINGS_BENCH) +seed=$(seed) $(call grade_period,$(period))) || status=1;)) \
	exit $$status

# A mux that clears its ch_clk side 2 cycles after sys_rst_n, before the
# handshake has stopped it, must fail at 941 ps.
check-grade-crossings-bad: $(CELL_MODELS_ZERO) $(TOP_RTL) $(GRADE_CROSSINGS_BENCH) tests/cases/grade_variants.py
	@$(PYTHON) tests/cases/grade_variants.py clear_delay $(GRADE_DIR)/crossings/bad $(TOP_RTL)
	@$(call expect-failure,$(GRADE_DIR)/crossings/bad.log,$(grade_crossings_sim) $(call sim_seed,1) \
	  $$(cat $(GRADE_DIR)/crossings/bad/files.txt) $(GRADE_CROSSINGS_BENCH) +seed=1 \
	  $(call grade_period,941),^FAIL mux: a clear met the ch_clk side enabled)

# The capture's OVERFLOW event pulsing in every overflowing cycle must lose a
# pair of overflows at 930 ps.
check-grade-overflow-bad: $(CELL_MODELS_ZERO) $(TOP_RTL) $(GRADE_CROSSINGS_BENCH) tests/cases/grade_variants.py
	@$(PYTHON) tests/cases/grade_variants.py overflow_pulse $(GRADE_DIR)/crossings/bad_overflow $(TOP_RTL)
	@$(call expect-failure,$(GRADE_DIR)/crossings/bad_overflow.log,$(grade_crossings_sim) $(call sim_seed,1) \
	  $$(cat $(GRADE_DIR)/crossings/bad_overflow/files.txt) $(GRADE_CROSSINGS_BENCH) +seed=1 \
	  $(call grade_period,930),of [0-9]+ pairs lost)

# all of them, and every bad input refused
GRADE_CHECKS := check-grade-latency check-grade-crossings check-grade-bench check-grade-bench-netlist check-grade-switch
GRADE_CHECKS_BAD := check-grade-latency-bad check-grade-crossings-bad check-grade-overflow-bad check-grade-bench-bad \
  check-grade-switch-bad

grade-checks grade-checks-bad:
	@passed=0; failed=0; \
	for check in $(if $(filter %-bad,$@),$(GRADE_CHECKS_BAD),$(GRADE_CHECKS)); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: grade-checks grade-checks-bad $(GRADE_CHECKS) $(GRADE_CHECKS_BAD)
