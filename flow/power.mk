# static drop of the release's routed top, SRAMs at the plan's figures
# The SRAMs take the plan's 2.0 and 1.5 mW in place of their rows in the
# top's power run, to which sign-off adds power.macro_mw. The lanes take the
# power of the lane's own sign-off run and the top's cells their rows, at
# sign-off's TT supply. A master in TOP_IR_ROUTED_ADDED_W has its power
# added to its rows instead, as sign-off does. Both power files come from
# make signoff-lane and the release top's sign-off, signoff-eco-top for an
# ECO (signoff-top for the base).
TOP_IR_ROUTED_DB = $(RELEASE_TOP_DIR)/final.odb
TOP_IR_ROUTED_DIR = $(RELEASE_TOP_DIR)/ir_routed
TOP_POWER_TABLE = $(RELEASE_SIGNOFF_DIR)/power/instances.tsv
LANE_SIGNOFF_REPORT := $(BUILD)/signoff/$(LANE)/report.json
TOP_IR_ROUTED_SUPPLY_V := 0.7
TOP_IR_ROUTED_SRAM_W := fakeregfile_128x64:0.002 fakeram_256x64:0.0015
TOP_IR_ROUTED_ADDED_W :=
TOP_IR_ROUTED_LOG_RULES ?=

.PHONY: ir-routed-top

ir-routed-top: private THREADS = $(TOP_THREADS)

ir-routed-top: $(TOP_IR_ROUTED_DB) $(TOP_POWER_TABLE) $(LANE_SIGNOFF_REPORT) flow/adare_wpc/ir_routed.tcl
	@echo "top: static drop of the routed layout"
	@mkdir -p $(TOP_IR_ROUTED_DIR)
	@rm -f $(TOP_IR_ROUTED_DIR)/ir.txt
	@lane_w=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1000)' \
	  $(LANE_SIGNOFF_REPORT)); \
	  INPUT_DB=$(TOP_IR_ROUTED_DB) INSTANCE_POWER=$(TOP_POWER_TABLE) REPORT_DIR=$(TOP_IR_ROUTED_DIR) \
	  SUPPLY_V=$(TOP_IR_ROUTED_SUPPLY_V) BLOCK_POWER_W="$(LANE):$$lane_w $(TOP_IR_ROUTED_SRAM_W)" \
	  ADDED_POWER_W="$(TOP_IR_ROUTED_ADDED_W)" \
	  $(PNR_RUN) flow/adare_wpc/ir_routed.tcl > $(TOP_IR_ROUTED_DIR)/ir.log 2>&1 \
	  || { tail -3 $(TOP_IR_ROUTED_DIR)/ir.log; exit 1; }
	@$(CHECK_LOG) $(TOP_IR_ROUTED_LOG_RULES) $(TOP_IR_ROUTED_DIR)/ir.log
	@cat $(TOP_IR_ROUTED_DIR)/ir.txt

# power by instance class and cause
# Each table reads one level's sign-off power run with its routed netlist,
# and must add up to sign-off's power_mw. The top's lanes count at the
# lane's own sign-off figure, as sign-off counts them. The enable given for
# an SRAM clock pin is the share of the workload in which a gated clock
# would pass.
POWER_BREAKDOWN_DIR = $(BUILD)/power_breakdown
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py
POWER_BREAKDOWN_REPAIRS := rebuffer split clone hold load_slew max_length max_cap input output remap
POWER_BREAKDOWN_CELLS := $(foreach prefix,$(POWER_BREAKDOWN_REPAIRS),--repair-prefix $(prefix)) --spare-prefix spare_
LANE_SIGNOFF_DIR = $(BUILD)/signoff/$(LANE)
LANE_POWER_TABLE = $(LANE_SIGNOFF_DIR)/power/instances.tsv

POWER_BREAKDOWN_TOP = --top $(TOP) --netlist $(RELEASE_TOP_DIR)/final.v --power $(TOP_POWER_TABLE) \
  --activity $(RELEASE_SIGNOFF_DIR)/activity/activity.tcl --report $(RELEASE_SIGNOFF_DIR)/report.json \
  --limits signoff/$(TOP_NAME).limits.toml --block $(LANE)=$(LANE_SIGNOFF_REPORT) \
  --liberty $(LIBS_TT) $(MACRO_LIBS) $(LANE_VIEW_DIR)/$(LANE)_typical.lib \
  --clock eng_clk=u_clock_ctrl.u_eng_mux.u_combine/Y --clock sys_clk=sys_clk --clock ch_clk=ch_clk \
  --clock scan_clk=scan_clk \
  --sram-enable fakeregfile_128x64/rclk=ren_in --sram-enable fakeregfile_128x64/wclk=wen_in \
  --sram-enable fakeram_256x64/clk=ce_in $(POWER_BREAKDOWN_CELLS)

POWER_BREAKDOWN_LANE = --top $(LANE) --netlist $(LANE_DIR)/final.v --power $(LANE_POWER_TABLE) \
  --activity $(LANE_SIGNOFF_DIR)/activity/activity.tcl --report $(LANE_SIGNOFF_REPORT) \
  --liberty $(LIBS_TT) --clock eng_clk=eng_clk $(POWER_BREAKDOWN_CELLS)

.PHONY: power-breakdown-top power-breakdown-lane power-breakdown-bad

power-breakdown-top: scripts/power_breakdown.py scripts/netlist.py
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@$(POWER_BREAKDOWN) $(POWER_BREAKDOWN_TOP) --output $(POWER_BREAKDOWN_DIR)/$(TOP_NAME).tsv \
	  | tee $(POWER_BREAKDOWN_DIR)/$(TOP_NAME).txt

power-breakdown-lane: scripts/power_breakdown.py scripts/netlist.py
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@$(POWER_BREAKDOWN) $(POWER_BREAKDOWN_LANE) --output $(POWER_BREAKDOWN_DIR)/$(LANE).tsv \
	  | tee $(POWER_BREAKDOWN_DIR)/$(LANE).txt

# The lane's table without its last 100 rows, and cut inside a row, must fail.
# The cut drops the part of a field that it leaves, so that it can't end on
# a shorter number that still reads.
POWER_BREAKDOWN_BAD_DIR = $(BUILD)/power_breakdown_bad
power-breakdown-bad-run = $(POWER_BREAKDOWN) $(subst $(LANE_POWER_TABLE),$(1),$(POWER_BREAKDOWN_LANE)) \
  --output $(POWER_BREAKDOWN_BAD_DIR)/table.tsv

power-breakdown-bad: scripts/power_breakdown.py scripts/netlist.py
	@mkdir -p $(POWER_BREAKDOWN_BAD_DIR)
	@head -n -100 $(LANE_POWER_TABLE) > $(POWER_BREAKDOWN_BAD_DIR)/short.tsv
	@head -c 2000000 $(LANE_POWER_TABLE) | sed '$$ s/\t[^\t]*$$//' > $(POWER_BREAKDOWN_BAD_DIR)/cut.tsv
	@$(call expect-failure,$(POWER_BREAKDOWN_BAD_DIR)/short.log,$(call power-breakdown-bad-run,\
	  $(POWER_BREAKDOWN_BAD_DIR)/short.tsv),^FAIL power breakdown: 100 netlist instances have no row)
	@$(call expect-failure,$(POWER_BREAKDOWN_BAD_DIR)/cut.log,$(call power-breakdown-bad-run,\
	  $(POWER_BREAKDOWN_BAD_DIR)/cut.tsv),^FAIL power breakdown: .*cut.tsv:[0-9]+: [0-9] fields where 6)

# power of another workload on the release's top
# Sign-off's power check alone, on the layout that signoff/$(TOP_NAME).toml names,
# with the workload's run set through the configuration's variable. The
# lanes count at their own sign-off run, as in every top-level run, even
# where the workload leaves them idle.
POWER_CAPTURE_WORKLOAD := test=capture +ch_period_ps=941
POWER_CAPTURE_DIR = $(BUILD)/power_capture/$(TOP_NAME)
POWER_RUN = $(PYTHON) scripts/power_run.py

.PHONY: power-capture-top power-capture-bad power-breakdown-capture-top

power-capture-top: scripts/power_run.py
	@echo "top: power of $(POWER_CAPTURE_WORKLOAD)"
	@mkdir -p $(POWER_CAPTURE_DIR)
	@$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml -D design=$(TOP_DESIGN) -D "workload=$(POWER_CAPTURE_WORKLOAD)" \
	  --only power --out $(POWER_CAPTURE_DIR) > $(POWER_CAPTURE_DIR).log 2>&1 \
	  || { tail -3 $(POWER_CAPTURE_DIR).log; exit 1; }
	@tail -1 $(POWER_CAPTURE_DIR).log
	@$(POWER_RUN) $(POWER_CAPTURE_DIR)/report.json --workload "$(POWER_CAPTURE_WORKLOAD)" \
	  --reference $(RELEASE_SIGNOFF_DIR)/report.json | tee $(POWER_CAPTURE_DIR).txt

# The release's own sign-off report ran the compute workload and must be refused.
POWER_CAPTURE_BAD_LINE := ^FAIL power run: .*: the power run is '.*', not '

power-capture-bad: scripts/power_run.py
	@$(call expect-failure,$(POWER_CAPTURE_DIR)_bad.log,$(POWER_RUN) $(RELEASE_SIGNOFF_DIR)/report.json \
	  --workload "$(POWER_CAPTURE_WORKLOAD)" --reference $(RELEASE_SIGNOFF_DIR)/report.json,$(POWER_CAPTURE_BAD_LINE))

power-breakdown-capture-top: scripts/power_breakdown.py scripts/netlist.py
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@$(POWER_BREAKDOWN) $(subst $(RELEASE_SIGNOFF_DIR)/,$(POWER_CAPTURE_DIR)/,$(POWER_BREAKDOWN_TOP)) \
	  --output $(POWER_BREAKDOWN_DIR)/$(TOP_NAME)_capture.tsv | tee $(POWER_BREAKDOWN_DIR)/$(TOP_NAME)_capture.txt
