# top layout, with the lanes as blocks from their placed views

# threads
# The top's layout runs beside the lanes' jobs on the same machine. The
# setting is private to the layout's own targets, so that synthesis, whose
# stamp holds its thread count, keeps the Makefile's.
TOP_THREADS := 6
$(TOP_DIR)/%.odb $(TOP_DIR)/reports/%.txt: private THREADS = $(TOP_THREADS)

# lane views
# Liberty views are written one corner a session, since with several
# corners loaded the fast view takes the slow clock-to-output. The abstract
# comes with the slow view.
LANE_VIEW_DIR := $(LANE_DIR)/views
LANE_VIEW_SOURCE := $(LANE_DIR)/5_detail_place.odb
LANE_LEF := $(LANE_VIEW_DIR)/$(LANE).lef
LANE_VIEW_CORNERS := slow typical fast
LANE_VIEW_LIBS_slow := $(LIBS_SS)
LANE_VIEW_LIBS_typical := $(LIBS_TT)
LANE_VIEW_LIBS_fast := $(LIBS_FF)
$(LANE_VIEW_DIR)/%.lib: private THREADS = $(TOP_THREADS)

# view-env CORNER
lane-view-env = LIBS="$(LANE_VIEW_LIBS_$(1))" INPUT_DB=$(LANE_VIEW_SOURCE) SDC=$(LANE_SDC_COMPUTE) SKIP_PORT_DRIVERS=1 \
  RC_SETTINGS=$(RC_SETTINGS) CORNER=$(1) VIEW_LIB=$(LANE_VIEW_DIR)/$(LANE)_$(1).lib \
  $(if $(filter slow,$(1)),VIEW_LEF=$(LANE_LEF))

.PRECIOUS: $(LANE_VIEW_DIR)/stamps/% $(LANE_VIEW_DIR)/$(LANE)_%.lib

$(LANE_VIEW_DIR)/stamps/%: $(LANE_VIEW_SOURCE) $(LANE_SDC_COMPUTE) $(LANE_SDC_SOURCES) flow/adare_lane/views.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call lane-view-env,$*)

$(LANE_VIEW_DIR)/$(LANE)_%.lib: $(LANE_VIEW_DIR)/stamps/%
	@echo "lane: $* view"
	@mkdir -p $(LANE_VIEW_DIR)/logs
	@$(call lane-view-env,$*) $(PNR_RUN) flow/adare_lane/views.tcl > $(LANE_VIEW_DIR)/logs/$*.log 2>&1
	@$(CHECK_LOG) $(LANE_VIEW_DIR)/logs/$*.log

$(LANE_LEF): $(LANE_VIEW_DIR)/$(LANE)_slow.lib

LANE_VIEWS := $(LANE_LEF) $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEW_DIR)/$(LANE)_$(corner).lib)

# macros and lanes by master
TOP_MACRO_LEFS := $(MACRO_LEFS) $(LANE_LEF)
TOP_LIBS_SS := $(LIBS_SS) $(MACRO_LIBS) $(LANE_VIEW_DIR)/$(LANE)_slow.lib
TOP_MACRO_NAMES := LANE_MACRO=$(LANE) ACC_MACRO=fakeregfile_128x64 RES_MACRO=fakeram_256x64

# floorplan
# The core is sized for the top's cells, scan twins and SRAMs at the
# plan's utilization outside the lanes, at an aspect ratio of 2.2, and grows
# where the macro arrangement needs more. Lane origins step by 1.728 um in x
# and 2.16 um in y, the lane's own grid. The spine and the gaps between
# lanes are whole steps of that grid: 8.64 um (the limit for a channel
# between lanes is 12 um) and 1.728 um. The bank channel between the
# accumulator columns holds the eight capture banks, and the edge strip the
# ADC input and write-symbol output flops.
TOP_UTILIZATION := 0.52
TOP_ASPECT := 2.2
TOP_LANE_GAP := 1.728
TOP_SPINE := 8.64
TOP_REGION_GAP := 1.728
TOP_BANK_CHANNEL := 8.64
TOP_EDGE_STRIP := 3.456
TOP_MACRO_GAP := 2.16
TOP_X_STEP := 1.728
TOP_Y_STEP := 2.16
TOP_CORE_MARGIN_X := 1.728
TOP_CORE_MARGIN_Y := 2.16
TOP_HALO_X := 0.864
TOP_HALO_Y := 1.08
# The east edge strip holds the clock controls and the boundary flops of the
# ADC and write-symbol ports over 38.88 um about the spine's axis, which
# covers their pins with room for about 50% density.
TOP_EDGE_PORTS := adc_* wr_*
TOP_CLOCK_CELLS := u_clock_ctrl.u_*_test_mux.* u_clock_ctrl.u_eng_mux.*
TOP_EDGE_REGION_HEIGHT := 38.88
# The west band between the results macros holds the register block and
# the boundary flops of the register port and the formatter.
TOP_WEST_PORTS := reg_* nrz_*
TOP_REGISTER_CELLS := u_regs.*
TOP_PIN_PITCH := 0.432
TOP_PIN_LAYER_SIDE := M4
TOP_PIN_LAYER_SOUTH := M5
TOP_TAP_DISTANCE := 25
# The top routes up to M7 and crosses the lanes on M6 and M7.
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
TOP_STRAP_PITCH := 5.4
TOP_MESH_PITCH := 10.8

# scan
# The glitch-free mux's flops and clock gates stay out of scan, and so do
# the reset synchronizers, whose flops have an asynchronous clear and no
# scan twin.
# Chains 16 to 19 hold the top's own flops by clock tree, and no chain ends
# on a synchronizer's first stage.
TOP_SCAN_EXCLUDE := u_clock_ctrl.u_eng_mux.*
TOP_SCAN_GATES := ICG*
TOP_SYNC_FIRST_STAGE := *_sync.stage*
TOP_SCAN_ROOTS := sys_clk:u_clock_ctrl.u_sys_test_mux.u_out ch_clk:u_clock_ctrl.u_ch_test_mux.u_out \
                  eng_clk:u_clock_ctrl.u_eng_test_mux.u_out
TOP_SCAN_CHAINS := 16:sys_clk 17:ch_clk 18:eng_clk 19:eng_clk
TOP_SCAN_STRIP_WIDTH := 12
TOP_SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_L

# placement
TOP_PLACE_DENSITY := 0.60
TOP_SEED := 1

TOP_PNR_ENV = DESIGN=$(TOP) LIBS="$(TOP_LIBS_SS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  EXTRA_LEFS="$(TOP_MACRO_LEFS)" RC_SETTINGS=$(RC_SETTINGS) DONT_USE="$(DONT_USE)" \
  SDC=$(TOP_SDC_COMPUTE) REPORT_DIR=$(TOP_DIR)/reports SCAN_TWINS="$(SCAN_TWINS)" \
  SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" $(TOP_MACRO_NAMES)

TOP_FLOORPLAN_ENV = NETLIST=$(TOP_DIR)/synth.v SITE=$(SITE) TRACKS=$(TRACKS) \
  UTILIZATION=$(TOP_UTILIZATION) ASPECT=$(TOP_ASPECT) LANE_GAP=$(TOP_LANE_GAP) SPINE=$(TOP_SPINE) \
  REGION_GAP=$(TOP_REGION_GAP) BANK_CHANNEL=$(TOP_BANK_CHANNEL) EDGE_STRIP=$(TOP_EDGE_STRIP) \
  MACRO_GAP=$(TOP_MACRO_GAP) X_STEP=$(TOP_X_STEP) Y_STEP=$(TOP_Y_STEP) \
  CORE_MARGIN_X=$(TOP_CORE_MARGIN_X) CORE_MARGIN_Y=$(TOP_CORE_MARGIN_Y) \
  HALO_X=$(TOP_HALO_X) HALO_Y=$(TOP_HALO_Y) PIN_PITCH=$(TOP_PIN_PITCH) \
  EDGE_PORTS="$(TOP_EDGE_PORTS)" CLOCK_CELLS="$(TOP_CLOCK_CELLS)" EDGE_REGION_HEIGHT=$(TOP_EDGE_REGION_HEIGHT) \
  WEST_PORTS="$(TOP_WEST_PORTS)" REGISTER_CELLS="$(TOP_REGISTER_CELLS)" \
  PIN_LAYER_SIDE=$(TOP_PIN_LAYER_SIDE) PIN_LAYER_SOUTH=$(TOP_PIN_LAYER_SOUTH) \
  TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TOP_TAP_DISTANCE) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) STRAP_PITCH=$(TOP_STRAP_PITCH) MESH_PITCH=$(TOP_MESH_PITCH)

TOP_SCAN_ENV = SCAN_GATES="$(TOP_SCAN_GATES)" SYNC_FIRST_STAGE="$(TOP_SYNC_FIRST_STAGE)" \
  SCAN_ROOTS="$(TOP_SCAN_ROOTS)" SCAN_CHAINS="$(TOP_SCAN_CHAINS)" \
  SCAN_STRIP_WIDTH=$(TOP_SCAN_STRIP_WIDTH) SCAN_OUT_BUFFER=$(TOP_SCAN_OUT_BUFFER) \
  PIN_LAYER_SOUTH=$(TOP_PIN_LAYER_SOUTH)

TOP_PLACE_ENV = PLACE_DENSITY=$(TOP_PLACE_DENSITY) SEED=$(TOP_SEED)

TOP_COMMON := flow/common/open.tcl flow/common/checks.tcl flow/common/scan.tcl flow/adare_wpc/scan_chains.tcl \
  $(TOP_SDC_COMPUTE) $(TOP_SDC_SOURCES) $(LANE_VIEWS)

# top-stage NAME,SCRIPT,INPUT,ENV
define top-stage
	@echo "top: $(1)"
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(TOP_PNR_ENV) $(TOP_SCAN_ENV) $(4) INPUT_DB=$(3) OUTPUT_DB=$(TOP_DIR)/$(1).odb \
	  $(PNR_RUN) $(2) > $(TOP_DIR)/logs/$(1).log 2>&1
	@$(CHECK_LOG) $(TOP_DIR)/logs/$(1).log
endef

.PRECIOUS: $(TOP_DIR)/stamps/% $(TOP_DIR)/%.odb

$(TOP_DIR)/stamps/1_floorplan: $(TOP_DIR)/synth.v $(TOP_COMMON) flow/adare_wpc/floorplan.tcl flow/adare_wpc/pdn.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV) $(TOP_FLOORPLAN_ENV)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/1_floorplan
	@echo "top: 1_floorplan"
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(TOP_PNR_ENV) $(TOP_FLOORPLAN_ENV) OUTPUT_DB=$@ \
	  $(PNR_RUN) flow/adare_wpc/floorplan.tcl > $(TOP_DIR)/logs/1_floorplan.log 2>&1
	@$(CHECK_LOG) $(TOP_DIR)/logs/1_floorplan.log

$(TOP_DIR)/stamps/2_scan: $(TOP_DIR)/1_floorplan.odb $(TOP_COMMON) flow/adare_wpc/scan.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV) $(TOP_SCAN_ENV)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/stamps/2_scan
	$(call top-stage,2_scan,flow/adare_wpc/scan.tcl,$(TOP_DIR)/1_floorplan.odb)

$(TOP_DIR)/stamps/3_global_place: $(TOP_DIR)/2_scan.odb $(TOP_COMMON) flow/adare_wpc/global_place.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV) $(TOP_SCAN_ENV) $(TOP_PLACE_ENV)

$(TOP_DIR)/3_global_place.odb: $(TOP_DIR)/stamps/3_global_place
	$(call top-stage,3_global_place,flow/adare_wpc/global_place.tcl,$(TOP_DIR)/2_scan.odb,$(TOP_PLACE_ENV))

$(TOP_DIR)/stamps/4_repair: $(TOP_DIR)/3_global_place.odb $(TOP_COMMON) flow/adare_wpc/repair.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV)

$(TOP_DIR)/4_repair.odb: $(TOP_DIR)/stamps/4_repair
	$(call top-stage,4_repair,flow/adare_wpc/repair.tcl,$(TOP_DIR)/3_global_place.odb)

$(TOP_DIR)/stamps/5_detail_place: $(TOP_DIR)/4_repair.odb $(TOP_COMMON) flow/adare_wpc/detail_place.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV)

$(TOP_DIR)/5_detail_place.odb: $(TOP_DIR)/stamps/5_detail_place
	$(call top-stage,5_detail_place,flow/adare_wpc/detail_place.tcl,$(TOP_DIR)/4_repair.odb)

# top timing in each mode at the slow corner
TOP_MODES := compute capture shift

.PRECIOUS: $(TOP_DIR)/stamps/report_%

$(TOP_DIR)/stamps/report_%: $(TOP_DIR)/5_detail_place.odb $(TOP_COMMON) constraints/adare_wpc_%.sdc \
    flow/adare_wpc/report.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV)

$(TOP_DIR)/reports/summary_%.txt: $(TOP_DIR)/stamps/report_%
	@echo "top: report_$*"
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(TOP_PNR_ENV) MODE=$* SDC=constraints/adare_wpc_$*.sdc INPUT_DB=$(TOP_DIR)/5_detail_place.odb \
	  $(PNR_RUN) flow/adare_wpc/report.tcl > $(TOP_DIR)/logs/report_$*.log 2>&1
	@$(CHECK_LOG) $(TOP_DIR)/logs/report_$*.log

# static drop estimate of the placed top
# The SRAMs take the plan's 2.0 and 1.5 mW. A lane takes 14.6 mW, its
# placed netlist's power at SS with an input activity of 0.1, which the top
# also uses for its own cells. The budget at the top is 2% of 0.63 V.
TOP_IR_ENV = INPUT_ACTIVITY=0.1 SUPPLY_V=0.63 \
  BLOCK_POWER_W="$(LANE):0.0146 fakeregfile_128x64:0.002 fakeram_256x64:0.0015"

$(TOP_DIR)/reports/ir.txt: $(TOP_DIR)/5_detail_place.odb flow/adare_wpc/ir.tcl
	@echo "top: static drop"
	@$(TOP_PNR_ENV) $(TOP_IR_ENV) INPUT_DB=$(TOP_DIR)/5_detail_place.odb \
	  $(PNR_RUN) flow/adare_wpc/ir.tcl > $(TOP_DIR)/logs/ir.log 2>&1
	@$(CHECK_LOG) $(TOP_DIR)/logs/ir.log
	@cat $@

ir-top: $(TOP_DIR)/reports/ir.txt

# layout picture
doc/images/adare_wpc_placed.png: $(TOP_DIR)/5_detail_place.odb flow/adare_wpc/image.tcl
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/5_detail_place.def \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" IMAGE=$@ \
	  $(OPENROAD_RUN) flow/adare_wpc/image.tcl > $(TOP_DIR)/logs/image.log 2>&1

# floorplan and scan check of the placed top
# A channel between lanes may be at most 12 um wide, and the top routes up
# to M7.
TOP_CHANNEL_LIMIT := 12
TOP_ROUTING_TOP := M7
TOP_WEST_PINS := reg_* nrz_*
TOP_EAST_PINS := adc_* wr_* sys_clk ch_clk sys_rst_n ch_rst_n
TOP_SOUTH_PINS := scan_* test_mode

TOP_CHECK_ENV = DEF=$(TOP_DIR)/5_detail_place.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" \
  $(TOP_MACRO_NAMES) TOP_LAYER=$(TOP_ROUTING_TOP) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) ASPECT=$(TOP_ASPECT) UTILIZATION=$(TOP_UTILIZATION) \
  CHANNEL_LIMIT=$(TOP_CHANNEL_LIMIT) HALO_X=$(TOP_HALO_X) HALO_Y=$(TOP_HALO_Y) \
  WEST_PINS="$(TOP_WEST_PINS)" EAST_PINS="$(TOP_EAST_PINS)" SOUTH_PINS="$(TOP_SOUTH_PINS)" \
  SCAN_ROOTS="$(TOP_SCAN_ROOTS)" SCAN_TWINS="$(SCAN_TWINS)" SCAN_CHAINS="$(TOP_SCAN_CHAINS)" \
  SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" SYNC_FIRST_STAGE="$(TOP_SYNC_FIRST_STAGE)"

check-top: $(TOP_DIR)/5_detail_place.odb scripts/check_floorplan_top.tcl
	@$(TOP_CHECK_ENV) $(OPENROAD_RUN) scripts/check_floorplan_top.tcl > $(TOP_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "^(ok|FAIL|  )|failed" $(TOP_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(ok|FAIL|  )|failed" $(TOP_DIR)/logs/check_floorplan.log

.PHONY: views-lane floorplan-top scan-top global-place-top place-top report-top image-top check-top ir-top

views-lane: $(LANE_VIEWS)
floorplan-top: $(TOP_DIR)/1_floorplan.odb
scan-top: $(TOP_DIR)/2_scan.odb
global-place-top: $(TOP_DIR)/3_global_place.odb
place-top: $(TOP_DIR)/5_detail_place.odb
report-top: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/summary_$(mode).txt)
	@for mode in $(TOP_MODES); do echo "$$mode:"; sed 's/^/  /' $(TOP_DIR)/reports/summary_$$mode.txt; done
image-top: doc/images/adare_wpc_placed.png

check-top doc/images/adare_wpc_placed.png: private THREADS = $(TOP_THREADS)

# the Makefile's own first target stays the default goal
.DEFAULT_GOAL :=
