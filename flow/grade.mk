# faster ch_clk grade
# ch_clk may run at any period from 941 ps, equal to sys_clk's. The switch,
# latency and top-bench checks are repeated at 941 ps and at 930 ps, since
# the two clocks are asynchronous and ch_clk may be the faster of the two.
# Every bench takes the period as +ch_period_ps.
GRADE_PERIODS := 941 930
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
# grade-switch-timing CORNER,REPORT,LOG
grade-switch-timing = $(call switch-timing,$(1),$(2),$(3)) --scope $(GRADE_SWITCH_SCOPE).

GRADE_SWITCH_INPUTS = $(call switch_sdf,$(SWITCH_CORNERS)) $(SWITCH_DIR)/switch_flops.svh \
  $(GRADE_SWITCH_DIR)/switch_gates.svh $(LEVEL_VIEWS) $(CELL_MODELS) $(GRADE_SWITCH_BENCH)

# grade-switch-run CORNER,PERIOD
grade-switch-run = $(call checked-run,$(GRADE_SWITCH_DIR)/switch_$(1)_$(2).log,$(grade_switch_sim) \
  $(call grade_switch_delays,$(1),$(GRADE_SWITCH_DIR)/timing_$(1)_$(2).txt) $(LANE_VIEW).v $(TOP_VIEW).v \
  $(GRADE_SWITCH_BENCH) +seed=1 $(call grade_period,$(2)) $(SWITCH_ARGS))

GRADE_SWITCH_LOGS = $(foreach corner,$(SWITCH_CORNERS),$(foreach period,$(GRADE_PERIODS),\
  $(corner):$(period):$(GRADE_SWITCH_DIR)/switch_$(corner)_$(period).log))

check-grade-switch: $(GRADE_SWITCH_INPUTS) $(SWITCH_TIMING_INPUTS) $(call switch_flat,$(SWITCH_CORNERS)) \
    scripts/switch_phases.py
	@status=0; \
	$(foreach corner,$(SWITCH_CORNERS),$(foreach period,$(GRADE_PERIODS),\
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

# all of them, and every bad input refused
GRADE_CHECKS := check-grade-latency check-grade-switch
GRADE_CHECKS_BAD := check-grade-latency-bad check-grade-switch-bad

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
