# repair cells of both levels, by stage, kind and net
# The file can be read twice (from the Makefile and by -f), so it guards
# itself. The trace reads the stage databases by path and never asks make for them,
# so that it can't start a stage again. Every session runs on one thread,
# and at most TRACE_JOBS run at once.
ifndef TRACE_DIR
TRACE_DIR := $(BUILD)/trace
TRACE_JOBS := 4
TRACE_SCRIPT := scripts/trace_repairs.tcl
TRACE_TABLES := scripts/trace_repairs.py
TRACE_STAGES := 2_scan 3_global_place 4_repair 5_detail_place 6_cts 7_global_route final
TRACE_LEVELS := top lane

# level settings: name, stage folder, session settings, clock branches
TRACE_top_NAME := $(TOP_NAME)
TRACE_lane_NAME := $(LANE)
TRACE_top_DB_DIR ?= $(TOP_DIR)
TRACE_lane_DB_DIR ?= $(LANE_DIR)
# The top's final database is the release's, the ECO's layout where there
# is one, which adds no cell to the base's stages before it.
TRACE_top_DB_final ?= $(RELEASE_TOP_DIR)/final.odb
TRACE_top_ENV = $(TOP_PNR_ENV) $(TOP_SCENE_ENV) $(TOP_ROUTE_ENV) \
  CLOCK_BRANCHES="eng_clk_acc_* eng_clk_rest_? eng_clk_lanes_* \
  sys_clk_tap_? ch_clk_root_? eng_clk_mux_? *_clk_port_? $(TRACE_top_BRANCHES)"
# the derivative's branches of its own
TRACE_top_BRANCHES = $(if $(filter-out $(TOP),$(TOP_NAME)),eng_clk_lower_? eng_clk_upper_? eng_clk_rest_?_? \
  eng_clk_centre_? sys_clk_relay_? ch_clk_spine*)
TRACE_lane_ENV = $(LANE_PNR_ENV) $(LANE_CORNER_ENV) $(LANE_ROUTE_ENV) CLOCK_BRANCHES="clkbuf_2_*"

# Each stage is timed as it opened its own session, on its input database.
# The tree's stage repaired after building the tree, but its input has
# none, so its clocks are ideal there. Global routing is run again on the
# input of the routing stages.
TRACE_top_OPEN_4_repair := flow/common/open.tcl
TRACE_top_OPEN_6_cts := flow/adare_wpc/open_scenes.tcl
TRACE_top_OPEN_7_global_route := flow/adare_wpc/open_scenes.tcl
TRACE_top_OPEN_final := flow/adare_wpc/open_scenes.tcl
TRACE_lane_OPEN_4_repair := flow/common/open.tcl
TRACE_lane_OPEN_6_cts := flow/common/open_corners.tcl
TRACE_lane_OPEN_7_global_route := flow/common/open_corners.tcl
TRACE_lane_OPEN_final := flow/common/open_corners.tcl
TRACE_INPUT_4_repair := 3_global_place
TRACE_INPUT_6_cts := 5_detail_place
TRACE_INPUT_7_global_route := 6_cts
TRACE_INPUT_final := 7_global_route
TRACE_PARASITICS_4_repair := placement
TRACE_PARASITICS_6_cts := placement
TRACE_PARASITICS_7_global_route := global_route
TRACE_PARASITICS_final := global_route
TRACE_TREE_4_repair := 0
TRACE_TREE_6_cts := 0
TRACE_TREE_7_global_route := 1
TRACE_TREE_final := 1
TRACE_BEFORE_STAGES := 4_repair 6_cts 7_global_route final

trace-db = $(or $(TRACE_$(1)_DB_$(2)),$(TRACE_$(1)_DB_DIR)/$(2).odb)
trace-out = $(TRACE_DIR)/$(TRACE_$(1)_NAME)

.PHONY: trace-repairs trace-check-inputs trace-sessions

trace-check-inputs:
	@status=0; \
	for db in $(foreach level,$(TRACE_LEVELS),$(foreach stage,$(TRACE_STAGES),$(call trace-db,$(level),$(stage)))); do \
	  [ -f $$db ] || { echo "trace: missing stage database $$db"; status=1; }; \
	done; \
	exit $$status

trace-repairs: trace-check-inputs
	@rm -rf $(foreach level,$(TRACE_LEVELS),$(call trace-out,$(level)))
	@$(MAKE) --no-print-directory -f Makefile -f flow/trace.mk -j $(TRACE_JOBS) \
	  THREADS=1 trace-sessions
	@for level in $(foreach level,$(TRACE_LEVELS),$(call trace-out,$(level))); do \
	  $(PYTHON) $(TRACE_TABLES) $$level || exit 1; \
	done

# sessions of one level
define trace-level
.PHONY: trace-names-$(1) trace-final-$(1) trace-before-$(1) trace-$(1)

trace-names-$(1): $(foreach stage,$(TRACE_STAGES),trace-names-$(1)-$(stage))

trace-final-$(1): trace-names-$(1)
	@echo "trace $(1): final"
	@mkdir -p $(call trace-out,$(1))/logs
	@$(TRACE_$(1)_ENV) TRACE_PART=final TRACE_OUT=$(call trace-out,$(1)) TRACE_STAGES="$(TRACE_STAGES)" \
	  TRACE_OPEN=$(TRACE_$(1)_OPEN_final) TRACE_TREE_BUILT=1 TRACE_PARASITICS=extracted \
	  INPUT_DB=$(call trace-db,$(1),final) $(PNR_RUN) $(TRACE_SCRIPT) \
	  > $(call trace-out,$(1))/logs/final.log 2>&1 || { tail -5 $(call trace-out,$(1))/logs/final.log; exit 1; }

trace-before-$(1): $(foreach stage,$(TRACE_BEFORE_STAGES),trace-before-$(1)-$(stage))

trace-$(1): trace-final-$(1) trace-before-$(1)
endef

# trace-names LEVEL,STAGE
define trace-names
.PHONY: trace-names-$(1)-$(2)
trace-names-$(1)-$(2):
	@mkdir -p $(call trace-out,$(1))/logs
	@TRACE_PART=names TRACE_STAGE=$(2) TRACE_OUT=$(call trace-out,$(1)) INPUT_DB=$(call trace-db,$(1),$(2)) \
	  $(PNR_RUN) $(TRACE_SCRIPT) > $(call trace-out,$(1))/logs/names_$(2).log 2>&1 \
	  || { tail -5 $(call trace-out,$(1))/logs/names_$(2).log; exit 1; }
endef

# trace-before LEVEL,STAGE
define trace-before
.PHONY: trace-before-$(1)-$(2)
trace-before-$(1)-$(2): trace-final-$(1)
	@echo "trace $(1): before $(2)"
	@$(TRACE_$(1)_ENV) TRACE_PART=before TRACE_STAGE=$(2) TRACE_OUT=$(call trace-out,$(1)) \
	  TRACE_OPEN=$(TRACE_$(1)_OPEN_$(2)) TRACE_TREE_BUILT=$(TRACE_TREE_$(2)) \
	  TRACE_PARASITICS=$(TRACE_PARASITICS_$(2)) INPUT_DB=$(call trace-db,$(1),$(TRACE_INPUT_$(2))) \
	  $(PNR_RUN) $(TRACE_SCRIPT) > $(call trace-out,$(1))/logs/before_$(2).log 2>&1 \
	  || { tail -5 $(call trace-out,$(1))/logs/before_$(2).log; exit 1; }
endef

$(foreach level,$(TRACE_LEVELS),$(eval $(call trace-level,$(level))))
$(foreach level,$(TRACE_LEVELS),$(foreach stage,$(TRACE_STAGES),$(eval $(call trace-names,$(level),$(stage)))))
$(foreach level,$(TRACE_LEVELS),$(foreach stage,$(TRACE_BEFORE_STAGES),$(eval $(call trace-before,$(level),$(stage)))))

trace-sessions: $(foreach level,$(TRACE_LEVELS),trace-$(level))
endif
