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
	@$(CHECK_LOG) $(TOP_IR_ROUTED_DIR)/ir.log
	@cat $(TOP_IR_ROUTED_DIR)/ir.txt
