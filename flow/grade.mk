# faster ch_clk grade
# ch_clk may run at any period from 941 ps, equal to sys_clk's. The switch,
# latency and top-bench checks are repeated at 941 ps and at 930 ps, since
# the two clocks are asynchronous and ch_clk may be the faster of the two.
# Every bench takes the period as +ch_period_ps.
GRADE_PERIODS := 941 930
GRADE_DIR = $(CHECK_DIR)/grade
GRADE_NETLIST_DIR = $(CHECK_OUT)/grade
grade_period = +ch_period_ps=$(1)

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

# all of them, and every bad input refused
GRADE_CHECKS := check-grade-latency
GRADE_CHECKS_BAD := check-grade-latency-bad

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
