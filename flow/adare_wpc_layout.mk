# top layout, with the lanes as blocks from their routed views

# threads
# The top's synthesis and layout run beside the lanes' jobs on the same
# machine. The setting is private to the top's own targets, so that the
# lane's synthesis, whose stamp holds its thread count, keeps the
# Makefile's.
TOP_THREADS := 6
$(TOP_DIR)/%.odb $(TOP_DIR)/%.spef $(TOP_DIR)/reports/%.txt: private THREADS = $(TOP_THREADS)
$(TOP_DIR)/stamps/synth $(TOP_DIR)/synth.v: private THREADS = $(TOP_THREADS)

# lane views
# The lane's own rules write its abstract and one Liberty view a corner
# from the routed lane; the top reads them by these names.
LANE_VIEW_DIR := $(LANE_DIR)/views
LANE_LEF := $(LANE_VIEW_DIR)/$(LANE).lef
LANE_VIEW_CORNERS := slow typical fast
LANE_VIEWS := $(LANE_LEF) $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEW_DIR)/$(LANE)_$(corner).lib)

# macros and lanes by master
TOP_MACRO_LEFS := $(MACRO_LEFS) $(LANE_LEF)
TOP_LIBS_SS := $(LIBS_SS) $(MACRO_LIBS) $(LANE_VIEW_DIR)/$(LANE)_slow.lib
TOP_MACRO_NAMES := LANE_MACRO=$(LANE) ACC_MACRO=fakeregfile_128x64 RES_MACRO=fakeram_256x64

# floorplan
# The core is sized for the top's cells, scan twins and SRAMs at the
# plan's utilization outside the lanes, at an aspect ratio of 2.2, and grows
# where the macro arrangement needs more. Lane origins step by 1.728 um in x
# and 2.16 um in y, the lane's own grid. The lanes of a row abut, since the
# halos leave no rows in a gap of one grid step and the top crosses the
# lanes on M6 and M7 anyway. The spine is 8.64 um (the limit for a channel
# between lanes is 12 um).
TOP_UTILIZATION := 0.52
TOP_ASPECT := 2.2
TOP_LANE_GAP := 0
TOP_SPINE := 8.64
TOP_REGION_GAP := 0.864

# accumulator macros
# Columns from west to east, each an orientation and its macros from south
# to north ("-" for an empty slot), with the space east of each. Four
# macros in a column stand taller than a 2.2:1 core at the utilization
# target, so they stand in columns of three, three and two. The first two
# face each other across the bank channel of macros 0 to 5 (MY and R0), and
# the third faces west across a channel of its own behind the second
# column. Its middle slot on the spine's axis takes the clock controls and
# the ADC and write-symbol flops beside their pins. The rows are 9.6 um
# apart, streets that take the routes between the spine, the channels and
# the east edge off M6 over the macros.
TOP_ACC_COLUMNS := MY:0,2,4 R0:1,3,5 R0:6,-,7
TOP_ACC_SPACES := 8.64 4.32 0.864
TOP_MACRO_GAP := 9.6

# The router reaches a macro's M4 pins from the channel cleanly only where
# no M3 or M5 track crosses them, which holds for MY columns at multiples
# of 0.144 um and for R0 columns 0.118 um past them.
TOP_ACC_X_GRID := 0.144
TOP_ACC_X_OFFSETS := R0 0.118 MY 0
TOP_X_STEP := 1.728
TOP_Y_STEP := 2.16

# The core's own sides need only whole pairs of rows and a common step of
# the sites and the M3 and M5 tracks.
TOP_CORE_STEP_X := 0.432
TOP_CORE_STEP_Y := 0.54
TOP_CORE_MARGIN_X := 1.728
TOP_CORE_MARGIN_Y := 2.16
TOP_HALO_X := 0.864
TOP_HALO_Y := 1.08
# The east edge strip holds the clock controls and the boundary flops of the
# ADC and write-symbol ports over 35.64 um about the spine's axis, which
# covers their pins and fits the empty slot of the last column.
TOP_EDGE_PORTS := adc_* wr_*
TOP_CLOCK_CELLS := u_clock_ctrl.u_*_test_mux.* u_clock_ctrl.u_eng_mux.*
TOP_EDGE_REGION_HEIGHT := 35.64
# The west band between the results macros holds the register block and
# the boundary flops of the register port and the formatter.
TOP_WEST_PORTS := reg_* nrz_*
TOP_REGISTER_CELLS := u_regs.* u_clock_ctrl.u_sys_reset_sync.*
TOP_NRZ_CELLS := u_write_path.nrz_in* u_write_path.gate_in*
TOP_NRZ_SPINE_X := 105.0 113.0
TOP_PIN_PITCH := 0.432
TOP_PIN_LAYER_SIDE := M4
TOP_PIN_LAYER_SOUTH := M5
TOP_TAP_DISTANCE := 25
# The top routes up to M7 and crosses the lanes on M6 and M7.
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
# Nets over 50 um took M6 and M7 for 73% to 98% of their length in the
# routed top of release 1.0, so estimates price signal wires on them.
TOP_SIGNAL_WIRE_LAYERS := M6 M7
TOP_STRAP_PITCH := 5.4
# M6 straps: width, spacing and offset of each pair, and the least share of
# a strap over an accumulator macro whose edge cuts it
TOP_M6_STRAP := 0.288 0.096 0.513
# M5 straps: width and spacing of each pair; row pieces too narrow for a
# pair with its spacing on both sides are removed at the floorplan
TOP_M5_STRAP := 0.12 0.072
TOP_STRAP_OVERLAP := 0.144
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
                  eng_clk:u_clock_ctrl.u_eng_mux.u_combine
TOP_SCAN_CHAINS := 16:sys_clk 17:ch_clk 18:eng_clk 19:eng_clk
TOP_SCAN_STRIP_WIDTH := 12
# The top's own scan pins stay where release 1.0 placed them, beside the
# ends of its chains then, since the hand-off fixes every pin.
TOP_SCAN_PINS := scan_in[16] 7.980 scan_out[16] 14.076 scan_in[17] 38.268 scan_out[17] 268.284 \
  scan_in[18] 34.860 scan_out[18] 239.292 scan_in[19] 244.428 scan_out[19] 248.748
TOP_SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_L
# Each of the top's own chains reaches its output buffer through an AND
# gate with test_mode, as the lanes' do.
TOP_SCAN_OUT_GATE := AND2x2_ASAP7_75t_L

# placement
TOP_PLACE_DENSITY := 0.60
TOP_SEED := 1

TOP_PORT_BUFFER := BUFx2_ASAP7_75t_L

# spare cells
# Once the clock trees are built, groups go where they cover most of the
# top's cells still uncovered, region by region, until every cell lies
# within 14 um of one, which leaves 1 um for legalization in the packed
# bank channel. Each holds an inverter and a NAND2, tied low by its own tie
# cell, and a scan flop on the nearest ungated leaf of the clock with four
# registers within 15 um.
TOP_SPARE_RADIUS := 14
# No group stands on a block or within 1 um of a macro, where halos and
# the narrow gaps beside the macros leave no room for its cells.
TOP_SPARE_BLOCK_MARGIN := 1.0
TOP_SPARE_KINDS := inv:INVx2_ASAP7_75t_L:1 nand2:NAND2x1_ASAP7_75t_L:1
TOP_SPARE_ROTATION :=
TOP_SPARE_FLOPS := 1
TOP_SPARE_CLOCK_SINKS := 4
TOP_SPARE_CLOCK_REACH := 15
# The register block gets six groups of its own, one a cluster of its
# cells, with twelve gates and a sys_clk flop each. Twice release 1.3's
# change of the block (3 sys_clk flops, 14 inverters, 9 NAND2, 3 XNOR2,
# 2 OAI21 and an AO22) is then within 30 um of it, kind by kind, with the
# inverters and NAND2 of the covering groups nearby. The covering groups
# carry an inverter and a NAND2 alone, which keeps the spares near 2% of
# the top's cells.
TOP_SPARE_FOCUS_CELLS := u_regs.*
TOP_SPARE_FOCUS_GROUPS := 6
TOP_SPARE_FOCUS_KINDS := inv:INVx2_ASAP7_75t_L:4 nand2:NAND2x1_ASAP7_75t_L:3 nor2:NOR2x1_ASAP7_75t_L:1 \
  aoi21:AOI21x1_ASAP7_75t_L:1 oai21:OAI21x1_ASAP7_75t_L:1 xnor2:XNOR2x1_ASAP7_75t_L:1 \
  ao22:AO22x1_ASAP7_75t_L:1
TOP_SPARE_FOCUS_CLOCK := sys_clk
TOP_SPARE_FOCUS_FLOPS := 1
TOP_SPARE_ENV = PYTHON=$(PYTHON) SPARE_LAYOUT= SPARE_RADIUS=$(TOP_SPARE_RADIUS) \
  SPARE_KINDS="$(TOP_SPARE_KINDS)" SPARE_ROTATION="$(TOP_SPARE_ROTATION)" SPARE_FLOPS=$(TOP_SPARE_FLOPS) \
  SPARE_FLOP=$(SPARE_FLOP) SPARE_TIE=$(TIE_LOW) SPARE_CLOCKS="$(TOP_SCAN_ROOTS)" \
  SPARE_CLOCK_REACH=$(TOP_SPARE_CLOCK_REACH) SPARE_CLOCK_SINKS=$(TOP_SPARE_CLOCK_SINKS) \
  SPARE_BLOCK_MARGIN=$(TOP_SPARE_BLOCK_MARGIN) SPARE_REGION=top SPARE_LANE_MACRO=$(LANE) \
  SPARE_FOCUS_CELLS="$(TOP_SPARE_FOCUS_CELLS)" SPARE_FOCUS_GROUPS=$(TOP_SPARE_FOCUS_GROUPS) \
  SPARE_FOCUS_KINDS="$(TOP_SPARE_FOCUS_KINDS)" SPARE_FOCUS_CLOCK=$(TOP_SPARE_FOCUS_CLOCK) \
  SPARE_FOCUS_FLOPS=$(TOP_SPARE_FOCUS_FLOPS)
# The floorplan check knows the spares by name and holds every cell placed
# when the groups were chosen within 15 um of a group, with 1 um for the
# moves of legalization, and finds twice release 1.3's change of the
# register block, free and kind by kind, within 30 um of the block's cells.
TOP_SPARE_FOCUS_RADIUS := 30
TOP_SPARE_FOCUS_GATES := inv:28 nand2:18 xnor2:6 oai21:4 ao22:2
TOP_SPARE_FOCUS_NEEDED := 6
TOP_SPARE_PATTERN := spare_*
TOP_SPARE_REACH := 15
TOP_SPARE_SLACK := 1

TOP_PNR_ENV = DESIGN=$(TOP) LIBS="$(TOP_LIBS_SS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  EXTRA_LEFS="$(TOP_MACRO_LEFS)" RC_SETTINGS=$(RC_SETTINGS) SIGNAL_WIRE_LAYERS="$(TOP_SIGNAL_WIRE_LAYERS)" \
  DONT_USE="$(DONT_USE)" \
  SDC=$(TOP_SDC_COMPUTE) REPORT_DIR=$(TOP_DIR)/reports SCAN_TWINS="$(SCAN_TWINS)" \
  SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" PORT_BUFFER=$(TOP_PORT_BUFFER) $(TOP_MACRO_NAMES) LAYOUT_HOOKS=$(PNR_HOOKS)

TOP_FLOORPLAN_ENV = NETLIST=$(TOP_DIR)/synth.v SITE=$(SITE) TRACKS=$(TRACKS) \
  UTILIZATION=$(TOP_UTILIZATION) ASPECT=$(TOP_ASPECT) LANE_GAP=$(TOP_LANE_GAP) SPINE=$(TOP_SPINE) \
  REGION_GAP=$(TOP_REGION_GAP) ACC_COLUMNS="$(TOP_ACC_COLUMNS)" ACC_SPACES="$(TOP_ACC_SPACES)" \
  ACC_X_GRID=$(TOP_ACC_X_GRID) ACC_X_OFFSETS="$(TOP_ACC_X_OFFSETS)" \
  MACRO_GAP=$(TOP_MACRO_GAP) X_STEP=$(TOP_X_STEP) Y_STEP=$(TOP_Y_STEP) \
  CORE_STEP_X=$(TOP_CORE_STEP_X) CORE_STEP_Y=$(TOP_CORE_STEP_Y) \
  CORE_MARGIN_X=$(TOP_CORE_MARGIN_X) CORE_MARGIN_Y=$(TOP_CORE_MARGIN_Y) \
  HALO_X=$(TOP_HALO_X) HALO_Y=$(TOP_HALO_Y) PIN_PITCH=$(TOP_PIN_PITCH) \
  EDGE_PORTS="$(TOP_EDGE_PORTS)" CLOCK_CELLS="$(TOP_CLOCK_CELLS)" EDGE_REGION_HEIGHT=$(TOP_EDGE_REGION_HEIGHT) \
  WEST_PORTS="$(TOP_WEST_PORTS)" REGISTER_CELLS="$(TOP_REGISTER_CELLS)" \
  NRZ_CELLS="$(TOP_NRZ_CELLS)" NRZ_SPINE_X="$(TOP_NRZ_SPINE_X)" \
  PIN_LAYER_SIDE=$(TOP_PIN_LAYER_SIDE) PIN_LAYER_SOUTH=$(TOP_PIN_LAYER_SOUTH) \
  TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TOP_TAP_DISTANCE) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) STRAP_PITCH=$(TOP_STRAP_PITCH) MESH_PITCH=$(TOP_MESH_PITCH) \
  M6_STRAP="$(TOP_M6_STRAP)" M5_STRAP="$(TOP_M5_STRAP)" STRAP_OVERLAP=$(TOP_STRAP_OVERLAP)

TOP_SCAN_ENV = SCAN_GATES="$(TOP_SCAN_GATES)" SYNC_FIRST_STAGE="$(TOP_SYNC_FIRST_STAGE)" \
  SCAN_ROOTS="$(TOP_SCAN_ROOTS)" SCAN_CHAINS="$(TOP_SCAN_CHAINS)" \
  SCAN_STRIP_WIDTH=$(TOP_SCAN_STRIP_WIDTH) SCAN_OUT_BUFFER=$(TOP_SCAN_OUT_BUFFER) SCAN_PINS="$(TOP_SCAN_PINS)" \
  SCAN_OUT_GATE=$(TOP_SCAN_OUT_GATE) PIN_LAYER_SOUTH=$(TOP_PIN_LAYER_SOUTH)

TOP_PLACE_ENV = PLACE_DENSITY=$(TOP_PLACE_DENSITY) SEED=$(TOP_SEED)

TOP_COMMON := flow/common/open.tcl flow/common/checks.tcl $(PNR_HOOKS) flow/common/scan.tcl flow/adare_wpc/scan_chains.tcl \
  $(TOP_SDC_COMPUTE) $(TOP_SDC_SOURCES) $(LANE_VIEWS)

# top-stage NAME,SCRIPT,INPUT,ENV
define top-stage
	@echo "top: $(1)"
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(TOP_PNR_ENV) $(TOP_SCAN_ENV) $(4) INPUT_DB=$(3) OUTPUT_DB=$(TOP_DIR)/$(1).odb \
	  $(PNR_RUN) $(2) > $(TOP_DIR)/logs/$(1).log 2>&1
	@$(CHECK_LOG) $(TOP_STAGE_LOG_RULES_$(1)) $(TOP_DIR)/logs/$(1).log
endef
TOP_STAGE_LOG_RULES_6_cts := tools/tree_log_rules.txt

.PRECIOUS: $(TOP_DIR)/stamps/% $(TOP_DIR)/%.odb

$(TOP_DIR)/stamps/1_floorplan: $(TOP_DIR)/synth.v $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl flow/adare_wpc/pdn.tcl \
    flow/common/regions.tcl flow/common/power_grid.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV) $(TOP_FLOORPLAN_ENV)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/1_floorplan
	@echo "top: 1_floorplan"
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(TOP_PNR_ENV) $(TOP_FLOORPLAN_ENV) OUTPUT_DB=$@ \
	  $(PNR_RUN) $(TOP_FLOW)/floorplan.tcl > $(TOP_DIR)/logs/1_floorplan.log 2>&1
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

TOP_MODES := compute capture shift
# Sign-off also times the scan capture cycle, which the flow's shift mode,
# with scan_en free, repairs along with the shift paths.
TOP_SIGNOFF_MODES := $(TOP_MODES) scan_capture

# clock trees
# Both corners in every mode: the trees differ between compute and capture,
# and in shift mode every tree carries scan_clk against one budget at the
# ports. Each SRAM's Liberty serves both corners.
TOP_FAST_LIBS := $(LIBS_FF) $(MACRO_LIBS) $(LANE_VIEW_DIR)/$(LANE)_fast.lib
TOP_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
TOP_SCENE_ENV = FAST_LIBS="$(TOP_FAST_LIBS)" MODES="$(TOP_MODES)" SDC_PATTERN=constraints/adare_wpc_MODE.sdc \
  HOLD_CELLS="$(TOP_HOLD_CELLS)"

# The port buffers, the roots, the eng_clk mux output and its trunk and
# taps are inverter pairs, so that the rise and fall mismatch of one stage
# cancels in the next. The eng_clk trunk runs along the spine's axis from
# the mux to the middle of the lane array, with a repeater pair where a run
# is longer than the step, and the middle pair drives one pair for each
# lane column, which drives the clock pins of its two lanes. The
# accumulator side hangs on an early branch at the mux, three pairs deep,
# ahead of the rest of the top and the lanes' registers. The rest of the
# top hangs on a tap beside the middle pair.
# ch_clk is split below its root test mux. The 31 capture input flops hang
# on eight pairs below it, stacked beside the mux in the edge strip's
# region, so that the chain's delay is its cells' and not legalization's,
# and on a tree of their own below the last pair. In capture mode the
# accumulator side sees the same ch_clk root through the mux cells, the mux
# pair, its own three pairs and a tree over about 1,100 sinks, about 130 to
# 150 ps deep at SS. The input flops stand ahead of its earliest sinks and
# below the latest of ch_clk's spine, which the insertion limit holds.
# Driven straight from the last pair, the flops along the east edge saw an
# 82 ps clock slew at TT, over sign-off's 60 ps. A buffer after the
# accumulator side's pairs, tried as a finer step of delay, drew a deeper
# tree below it and moved that side 58 ps. The rest of ch_clk runs the spine from the east edge
# strip to the formatter at the west end, and hangs on one pair on the
# spine's axis at the mean x of its registers. With the whole tree two
# pairs below the mux, as in release 1.1, its latest registers stood in the
# north strip about 190 um from the root pairs, and insertion reached
# 366.5 ps at SS in a build with spares (Spare cells 01).
# The sys_clk root pair joins the east edge strip's region, beside its test
# mux. Left out of the region's group, legalization put its two inverters
# 12 um west and 12 um south of the mux, 25 um apart, and sys_clk insertion
# stood 22 ps higher at SS (Spare cells 01). Left out of it, the ch_clk
# root pairs took their delay from where legalization spread them: the
# capture skew read 78.1 ps in release 1.3 and 102.7 ps in the first build
# of release 2.0 with the same pair counts.
# Below the taps the tree builder's trees reach the registers, 32 at most on
# a leaf. With the synthesis clock gates in their registers' regions and the
# tree's buffers kept in them, the accumulator side's earliest registers
# stood 103.5 ps before the latest lane register with three pairs, and the
# capture input flops 45.1 ps before the accumulators. A BUFx4f after the
# pairs delays that side by 33 ps: eng_clk skew 69.6 ps and capture skew
# 78.3 ps at SS. A BUFx12f changed the tree below the tap and put the
# accumulators 120 ps after the input flops, and a fourth pair in place of
# the buffer left an NRZ input 15 ps short of hold at global route.
TOP_CTS_PAIR := CKINVDCx8_ASAP7_75t_L CKINVDCx16_ASAP7_75t_L
TOP_CTS_TRUNK_STEP := 140
TOP_CTS_ACC_PAIRS := 3
TOP_CTS_ACC_BUFFER := BUFx4f_ASAP7_75t_L
TOP_CTS_CH_PAIRS := 8
TOP_CTS_CH_EARLY_SINKS := u_capture.in_*
TOP_CTS_REGION_PAIRS := sys_clk_root ch_clk_root*
TOP_CTS_ACC_SINKS := u_capture.* u_broadcast.bc_read* u_broadcast.bc_word* u_broadcast.bc_phase* \
  u_broadcast.fetch_* u_broadcast.data_*
TOP_CTS_BUFFERS := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_CLUSTER_SIZE := 32
TOP_CTS_MAX_SKEW := 20
TOP_CTS_WIRE_LAYER := M5
TOP_CTS_MACRO_BUFFER := BUFx12f_ASAP7_75t_L
# Each SRAM port's clock gate and its buffer hang some levels above the leaf
# of its nearest registers, an inverter pair counting as one level. An
# accumulator macro one level up saw its clock about 40 ps after the bank
# registers that write it, which took 520 hold cells on its write pins (Area
# recovery 01). The results macros sit at the west corners, 60 um and more
# from the leaves of their registers, and the tree below eng_clk_rest can be
# five buffers deep there: two levels up, results macro 1 saw its clock
# 12 ps after the latest lane register and took eng_clk skew to 103.8 ps.
TOP_CTS_MACRO_LEVELS := fakeregfile_128x64 2 fakeram_256x64 3

# repair after the tree
# Setup and hold are repaired to small margins at each stage, and each
# stage's parasitics judge its own repair: the tree stage on placement
# estimates only mends what fails, global routing keeps 5 ps of setup and
# 2 ps of hold in hand against detailed routing, and the routed repair 5 ps
# of setup and 8 ps of hold against sign-off (below). The routed repair's hold is
# judged twice, on the router's own extraction and then on the parasitics
# that sign-off extracts. On those the flow still reads an end's hold at FF
# up to 4.8 ps better than sign-off, whose timer slows the clock test muxes'
# late edges by the slew of their constant side inputs (Correlation 01).
TOP_CTS_SETUP_MARGIN := 0
TOP_CTS_HOLD_MARGIN := 0
TOP_SETUP_MARGIN := 5
TOP_HOLD_MARGIN := 2
TOP_HOLD_BUFFER_PERCENT := 60

TOP_CTS_ENV = CTS_PAIR="$(TOP_CTS_PAIR)" CTS_TRUNK_STEP=$(TOP_CTS_TRUNK_STEP) CTS_ACC_PAIRS=$(TOP_CTS_ACC_PAIRS) CTS_ACC_BUFFER=$(TOP_CTS_ACC_BUFFER) CTS_CH_PAIRS=$(TOP_CTS_CH_PAIRS) \
  CTS_CH_EARLY_SINKS="$(TOP_CTS_CH_EARLY_SINKS)" CTS_REGION_PAIRS="$(TOP_CTS_REGION_PAIRS)" \
  CTS_ACC_SINKS="$(TOP_CTS_ACC_SINKS)" CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) \
  CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) CTS_WIRE_LAYER=$(TOP_CTS_WIRE_LAYER) CTS_MACRO_BUFFER=$(TOP_CTS_MACRO_BUFFER) \
  CTS_MACRO_LEVELS="$(TOP_CTS_MACRO_LEVELS)" \
  CTS_SETUP_MARGIN=$(TOP_CTS_SETUP_MARGIN) CTS_HOLD_MARGIN=$(TOP_CTS_HOLD_MARGIN) \
  HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT)

TOP_ROUTED_COMMON := $(TOP_COMMON) flow/adare_wpc/open_scenes.tcl flow/common/reports.tcl

$(TOP_DIR)/stamps/6_cts: $(TOP_DIR)/5_detail_place.odb $(TOP_ROUTED_COMMON) flow/adare_wpc/cts.tcl \
    flow/adare_wpc/clock_cells.tcl flow/common/regions.tcl flow/common/spares.tcl scripts/spare_groups.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV) $(TOP_SCENE_ENV) $(TOP_CTS_ENV) $(TOP_SPARE_ENV)

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/stamps/6_cts
	$(call top-stage,6_cts,flow/adare_wpc/cts.tcl,$(TOP_DIR)/5_detail_place.odb,$(TOP_SCENE_ENV) $(TOP_CTS_ENV) \
	  $(TOP_SPARE_ENV))

# routing
# Global routing capacity is cut by a third on M2, which also carries the
# cells' pin access and the rails, and by a fifth on M3 and M4; M5 to M7,
# over the lanes, keep most of theirs. Detailed routing follows only if
# setup misses by at most 45 ps on the global routes, which read the long
# crossings of the spine slower than the extracted routes do.
# The routed repair keeps 8 ps of hold: the 4.8 ps by which the flow, on the
# parasitics that sign-off extracts, still reads an end's hold at FF better
# than sign-off (Correlation 01), and the 3 ps that the release aims to
# keep at sign-off. With 5 ps, sign-off read +2.4 ps (Spare cells 01).
TOP_ROUTE_ADJUSTMENTS := M2 0.3 M3 0.2 M4 0.2 M5 0.1 M6 0.1 M7 0.1
TOP_ROUTE_SETUP_LIMIT := 45
TOP_ROUTED_SETUP_MARGIN := 5
TOP_ROUTED_HOLD_MARGIN := 8
TOP_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
TOP_PHYSICAL_CELLS := $(TAP_CELL) $(TOP_FILL_CELLS)

TOP_ROUTE_ENV = SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  ROUTE_ADJUSTMENTS="$(TOP_ROUTE_ADJUSTMENTS)" ROUTE_SETUP_LIMIT=$(TOP_ROUTE_SETUP_LIMIT) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) \
  ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) \
  FILL_CELLS="$(TOP_FILL_CELLS)" PHYSICAL_CELLS="$(TOP_PHYSICAL_CELLS)" RC_RULES=$(RC_RULES)

$(TOP_DIR)/stamps/7_global_route: $(TOP_DIR)/6_cts.odb $(TOP_ROUTED_COMMON) flow/adare_wpc/global_route.tcl \
    flow/common/power_grid.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV) $(TOP_SCENE_ENV) $(TOP_ROUTE_ENV)

$(TOP_DIR)/7_global_route.odb: $(TOP_DIR)/stamps/7_global_route
	$(call top-stage,7_global_route,flow/adare_wpc/global_route.tcl,$(TOP_DIR)/6_cts.odb,$(TOP_SCENE_ENV) $(TOP_ROUTE_ENV))

# Detailed routing and the repair on the router's own extraction write the
# routed database and DEF without fill.
$(TOP_DIR)/stamps/8_detail_route: $(TOP_DIR)/7_global_route.odb $(TOP_ROUTED_COMMON) flow/adare_wpc/detail_route.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV) $(TOP_SCENE_ENV) $(TOP_ROUTE_ENV)

$(TOP_DIR)/8_detail_route.odb: $(TOP_DIR)/stamps/8_detail_route
	$(call top-stage,8_detail_route,flow/adare_wpc/detail_route.tcl,$(TOP_DIR)/7_global_route.odb,$(TOP_SCENE_ENV) \
	  $(TOP_ROUTE_ENV))

# parasitics as sign-off extracts them, of the routed and of the final top
TOP_SPEF_LEFS := $(TOP_MACRO_LEFS)

$(TOP_DIR)/stamps/%_spef: $(TOP_DIR)/%.odb flow/common/extract_spef.tcl $(TOP_SPEF_LEFS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/$*.def $(filter-out FORCE,$^) -- $(RC_RULES) $(CUT_RESISTANCES)

$(TOP_DIR)/%.spef: $(TOP_DIR)/stamps/%_spef
	$(call extract-spef,$(TOP),$(TOP_DIR)/$*.def,$@,$(TOP_SPEF_LEFS),$(TOP_DIR)/logs/$*_spef.log)

# Hold is repaired again on those parasitics and fill goes in; this stage
# writes the final database, DEF and netlist.
$(TOP_DIR)/stamps/9_finish: $(TOP_DIR)/8_detail_route.odb $(TOP_DIR)/8_detail_route.spef $(TOP_ROUTED_COMMON) \
    flow/adare_wpc/finish.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV) $(TOP_SCENE_ENV) $(TOP_ROUTE_ENV)

$(TOP_DIR)/final.odb: $(TOP_DIR)/stamps/9_finish
	@echo "top: 9_finish"
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(TOP_PNR_ENV) $(TOP_SCAN_ENV) $(TOP_SCENE_ENV) $(TOP_ROUTE_ENV) INPUT_DB=$(TOP_DIR)/8_detail_route.odb \
	  SPEF=$(TOP_DIR)/8_detail_route.spef OUTPUT_DB=$@ $(PNR_RUN) flow/adare_wpc/finish.tcl > $(TOP_DIR)/logs/9_finish.log 2>&1
	@$(CHECK_LOG) $(TOP_DIR)/logs/9_finish.log

# routed timing in each mode at both corners
# Each corner is timed in a session of its own, as sign-off times it, and
# the two summaries are joined into one.
# final-timing ENV,DB,SPEF,REPORT_DIR,MODE,LOG_DIR,NAME
define final-timing
	@mkdir -p $(4) $(6)
	@for corner in slow fast; do \
	  log=$(6)/$(7)_$(5)_$$corner.log; \
	  $(1) REPORT_DIR=$(4) SPEF=$(3) MODES=$(5) CORNER=$$corner INPUT_DB=$(2) \
	    $(PNR_RUN) flow/adare_wpc/final_report.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  $(CHECK_LOG) $$log || exit 1; \
	done
	@{ grep -v '^cell_area_um2' $(4)/summary_final_$(5)_slow.txt; grep -v '^period_ps' $(4)/summary_final_$(5)_fast.txt; } \
	  > $(4)/summary_final_$(5).txt
endef

.PRECIOUS: $(TOP_DIR)/stamps/report_final_% $(TOP_DIR)/stamps/%_spef $(TOP_DIR)/%.spef

$(TOP_DIR)/stamps/report_final_%: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_ROUTED_COMMON) \
    constraints/adare_wpc_%.sdc flow/adare_wpc/final_report.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP_PNR_ENV) $(TOP_SCENE_ENV)

$(TOP_DIR)/reports/summary_final_%.txt: $(TOP_DIR)/stamps/report_final_%
	@echo "top: report_final_$*"
	$(call final-timing,$(TOP_PNR_ENV) $(TOP_SCAN_ENV) $(TOP_SCENE_ENV),$(TOP_DIR)/final.odb,$(TOP_DIR)/final.spef,$(TOP_DIR)/reports,$*,$(TOP_DIR)/logs,report_final)

report-route-top: $(foreach mode,$(TOP_SIGNOFF_MODES),$(TOP_DIR)/reports/summary_final_$(mode).txt)
	@for mode in $(TOP_SIGNOFF_MODES); do echo "$$mode:"; sed 's/^/  /' $(TOP_DIR)/reports/summary_final_$$mode.txt; done

# worst slack by class of path in each mode, setup at SS and hold at FF
# path-classes MODE,CORNER
define path-classes
$(TOP_DIR)/reports/classes_$(1)_$(2).txt: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef scripts/path_classes.tcl \
    constraints/adare_wpc_$(1).sdc $(TOP_SDC_SOURCES)
	@mkdir -p $(TOP_DIR)/logs
	@$$(TOP_PNR_ENV) $$(TOP_SCENE_ENV) LIBS="$$(TOP_CORNER_LIBS_$(2))" MODE=$(1) CORNER=$(2) INPUT_DB=$(TOP_DIR)/final.odb \
	  SPEF=$(TOP_DIR)/final.spef REPORT=$$@ $(PNR_RUN) scripts/path_classes.tcl > $(TOP_DIR)/logs/classes_$(1)_$(2).log 2>&1
	@$$(CHECK_LOG) $(TOP_DIR)/logs/classes_$(1)_$(2).log
endef
$(foreach mode,$(TOP_SIGNOFF_MODES),$(foreach corner,slow fast,$(eval $(call path-classes,$(mode),$(corner)))))

path-classes-top: $(foreach mode,$(TOP_SIGNOFF_MODES),$(foreach corner,slow fast,$(TOP_DIR)/reports/classes_$(mode)_$(corner).txt))
	@for file in $^; do cat $$file; done

# GDS
# The lane comes from its own GDS. The SRAMs are black boxes, with no
# layout of their own.
TOP_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
TOP_LANE_GDS := $(LANE_DIR)/final.gds
TOP_BLACK_BOXES := fakeregfile_128x64 fakeram_256x64
TOP_GDS_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))

$(TOP_DIR)/stamps/gds: $(TOP_DIR)/final.odb flow/adare_wpc/merge_gds.py $(TOP_LYT) $(TECH_LEF) $(CELL_LEFS) \
    $(TOP_MACRO_LEFS) $(TOP_CELL_GDS) $(TOP_LANE_GDS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.def $(filter-out FORCE,$^) -- $(TOP_BLACK_BOXES)

$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds
	@echo "top: GDS"
	@$(TOP_GDS_PYTHON) flow/adare_wpc/merge_gds.py $(TOP_DIR)/final.def $(TOP_LYT) $@ \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block $(LANE)=$(TOP_LANE_GDS) \
	  $(foreach box,$(TOP_BLACK_BOXES),--black-box $(box)) > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -3 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/gds.log

# whole sign-off of the top
# The lane's sign-off comes first. A whole run of the top takes up to 30 GB, so it runs with four jobs.
# With TOP_SIGNOFF_FLAGS=--record the run writes its figures to
# runs/signoff.csv, which later runs are held to.
TOP_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP_NAME)
TOP_SIGNOFF_JOBS := 4
TOP_SIGNOFF_FLAGS ?=

$(TOP_DIR)/stamps/signoff: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/synth.v signoff/$(TOP_NAME).toml \
    signoff/$(TOP_NAME).limits.toml $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC_SOURCES) $(LANE_VIEWS) $(TOP_LANE_GDS) \
    $(wildcard signoff/pending) FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.def $(filter-out FORCE,$^) $(wildcard tb/adare_wpc*.sv) -- $(TOP_SIGNOFF_FLAGS)

$(TOP_DIR)/signoff.txt: $(TOP_DIR)/stamps/signoff
	@echo "top: sign-off"
	@rm -f $@
	@signoff run -j $(TOP_SIGNOFF_JOBS) signoff/$(TOP_NAME).toml -D design=$(TOP_DESIGN) --out $(TOP_SIGNOFF_DIR) $(TOP_SIGNOFF_FLAGS) \
	  > $(TOP_DIR)/logs/signoff.log 2>&1 \
	  || { tail -3 $(TOP_DIR)/logs/signoff.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/signoff.log | tee $@

# clock arrival by tree and group, in each mode at each corner, one corner
# a session as sign-off reads it
# The final database is read with the parasitics that sign-off extracts;
# CLOCK_STAGE=6_cts reads the tree's database on placement estimates.
TOP_CLOCK_STAGE := final
TOP_CLOCK_DB = $(TOP_DIR)/$(TOP_CLOCK_STAGE).odb
TOP_CLOCK_SPEF = $(if $(filter final,$(TOP_CLOCK_STAGE)),$(TOP_DIR)/final.spef)
TOP_CLOCK_RC = $(if $(TOP_CLOCK_SPEF),SPEF=$(TOP_CLOCK_SPEF))
TOP_CORNERS := slow fast
TOP_CORNER_LIBS_slow := $(TOP_LIBS_SS)
TOP_CORNER_LIBS_fast := $(TOP_FAST_LIBS)
TOP_CLOCK_POINTS := sys_clk_port_b/Y ch_clk_port_b/Y u_clock_ctrl.u_eng_mux.u_gate_*.u_icg/CLK \
  u_clock_ctrl.u_eng_mux.u_gate_*.u_icg/GCLK u_clock_ctrl.u_eng_mux.u_combine/Y eng_clk_mux_b/Y eng_clk_acc_*_b/Y \
  eng_clk_trunk_*_b/Y eng_clk_centre_b/Y eng_clk_lanes_*_b/Y eng_clk_rest_b/Y \
  u_clock_ctrl.u_*_test_mux.u_out/Y sys_clk_root_b/Y ch_clk_root_b/Y eng_clk_lower_*_b/Y eng_clk_upper_*_b/Y \
  eng_clk_rest_*_b/Y ch_clk_spine*_b/Y

# clock-report MODE,CORNER
define clock-report
$(TOP_DIR)/reports/clocks_$(1)_$(2).txt: $(TOP_CLOCK_DB) $(TOP_CLOCK_SPEF) flow/adare_wpc/clock_report.tcl \
    flow/adare_wpc/clock_cells.tcl flow/common/regions.tcl constraints/adare_wpc_$(1).sdc
	@mkdir -p $(TOP_DIR)/logs
	@$(TOP_PNR_ENV) LIBS="$(TOP_CORNER_LIBS_$(2))" SDC=constraints/adare_wpc_$(1).sdc INPUT_DB=$(TOP_CLOCK_DB) \
	  MODE=$(1) CORNER=$(2) LANE_LIB=$(LANE_VIEW_DIR)/$(LANE)_$(2).lib CTS_ACC_SINKS="$(TOP_CTS_ACC_SINKS)" \
	  CLOCK_POINTS="$(TOP_CLOCK_POINTS)" $(TOP_CLOCK_RC) OFF_TREE="$$(CLOCK_OFF_TREE)" $$(CLOCK_REFERENCES) \
	  CAPTURE_INPUTS="$$(CAPTURE_INPUTS)" CAPTURE_ACCUMULATORS="$$(CAPTURE_ACCUMULATORS)" \
	  CLOCK_REPORT=$$@ $(CLOCK_SINK_DUMP) $(PNR_RUN) flow/adare_wpc/clock_report.tcl > $(TOP_DIR)/logs/clocks_$(1)_$(2).log 2>&1
	@$$(CHECK_LOG) $(TOP_DIR)/logs/clocks_$(1)_$(2).log
endef
$(foreach mode,compute capture shift,$(foreach corner,$(TOP_CORNERS),$(eval $(call clock-report,$(mode),$(corner)))))

clock-report-top: $(foreach mode,compute capture shift,$(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/reports/clocks_$(mode)_$(corner).txt))
	@for file in $^; do sed 's/^/  /' $$file; done

# top timing in each mode at the slow corner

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

# layout pictures
doc/images/$(TOP_NAME)_placed.png: $(TOP_DIR)/5_detail_place.odb flow/adare_wpc/image.tcl
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/5_detail_place.def \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" IMAGE=$@ IMAGE_WIDTH=1600 \
	  $(OPENROAD_RUN) flow/adare_wpc/image.tcl > $(TOP_DIR)/logs/image.log 2>&1

doc/images/$(TOP_NAME).png: $(TOP_DIR)/final.odb flow/adare_wpc/image.tcl
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" IMAGE=$@ IMAGE_WIDTH=1000 SHOW_ROUTES=1 \
	  $(OPENROAD_RUN) flow/adare_wpc/image.tcl > $(TOP_DIR)/logs/image_route.log 2>&1

# the release's routed top, and its register block's half with the
# routes of the ECO's touched nets alone
doc/images/adare_wpc_release.png: $(RELEASE_TOP_DIR)/final.odb flow/adare_wpc/image.tcl
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen DEF=$(RELEASE_TOP_DIR)/final.def \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" IMAGE=$@ IMAGE_WIDTH=1000 SHOW_ROUTES=1 \
	  $(OPENROAD_RUN) flow/adare_wpc/image.tcl > $(RELEASE_TOP_DIR)/logs/image_release.log 2>&1

doc/images/adare_wpc_release_patch.png: $(RELEASE_TOP_DIR)/final.odb flow/adare_wpc/image.tcl scripts/def_routes_of.py
	@mkdir -p doc/images
	@$(PYTHON) scripts/def_routes_of.py $(RELEASE_TOP_DIR)/final.def $(RELEASE_TOP_DIR)/reports/eco_touched_nets.txt \
	  $(RELEASE_TOP_DIR)/patch_routes.def
	@QT_QPA_PLATFORM=offscreen DEF=$(RELEASE_TOP_DIR)/patch_routes.def AREA="0 0 140 128" \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" IMAGE=$@ IMAGE_WIDTH=1400 SHOW_ROUTES=1 \
	  $(OPENROAD_RUN) flow/adare_wpc/image.tcl > $(RELEASE_TOP_DIR)/logs/image_release_patch.log 2>&1

image-release: doc/images/adare_wpc_release.png doc/images/adare_wpc_release_patch.png

# floorplan and scan check of the top
# It reads the release's routed top, the ECO's layout where the release
# has one, with the spares that its patch takes. The utilization window
# holds the routed layout. The placed top stands below the window's lower edge, because the
# floorplan starts at 48% and placement adds few cells. A channel between
# lanes may be at most 12 um wide, and the top routes up to M7.
TOP_CHANNEL_LIMIT := 12
TOP_MIN_BANK_CHANNEL := 4
TOP_ROUTING_TOP := M7
TOP_WEST_PINS := reg_* nrz_*
TOP_EAST_PINS := adc_* wr_* sys_clk ch_clk sys_rst_n ch_rst_n
TOP_SOUTH_PINS := scan_* test_mode
TOP_NORTH_PINS :=
# The lanes stand in two rows about the spine, with the accumulator macros
# in the columns set (scripts/check_floorplan_spine.tcl). The core's aspect
# is held within 2% of TOP_ASPECT unless an upper limit is set.
TOP_CHECK_FLOORPLAN := spine
TOP_CHECK_ASPECT_LIMIT :=

TOP_CHECK_ENV = DEF=$(RELEASE_TOP_DIR)/final.def SPARES_USED=$(RELEASE_PATCH) LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" \
  $(TOP_MACRO_NAMES) TOP_LAYER=$(TOP_ROUTING_TOP) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) FLOORPLAN=$(TOP_CHECK_FLOORPLAN) ASPECT=$(TOP_ASPECT) \
  ASPECT_LIMIT=$(TOP_CHECK_ASPECT_LIMIT) UTILIZATION=$(TOP_UTILIZATION) \
  CHANNEL_LIMIT=$(TOP_CHANNEL_LIMIT) MIN_BANK_CHANNEL=$(TOP_MIN_BANK_CHANNEL) \
  ACC_COLUMNS="$(TOP_ACC_COLUMNS)" HALO_X=$(TOP_HALO_X) HALO_Y=$(TOP_HALO_Y) \
  WEST_PINS="$(TOP_WEST_PINS)" EAST_PINS="$(TOP_EAST_PINS)" SOUTH_PINS="$(TOP_SOUTH_PINS)" \
  NORTH_PINS="$(TOP_NORTH_PINS)" \
  SCAN_ROOTS="$(TOP_SCAN_ROOTS)" SCAN_TWINS="$(SCAN_TWINS)" SCAN_CHAINS="$(TOP_SCAN_CHAINS)" \
  SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" SYNC_FIRST_STAGE="$(TOP_SYNC_FIRST_STAGE)" \
  SPARE_PATTERN="$(TOP_SPARE_PATTERN)" TIE_LOW=$(TIE_LOW) SPARE_CLOCKS="$(TOP_SCAN_ROOTS)" \
  SPARE_REACH=$(TOP_SPARE_REACH) SPARE_SLACK=$(TOP_SPARE_SLACK) SPARE_COVERED=$(TOP_DIR)/reports/spare_covered.txt \
  SPARE_FOCUS_CELLS="$(TOP_SPARE_FOCUS_CELLS)" SPARE_FOCUS_RADIUS=$(TOP_SPARE_FOCUS_RADIUS) \
  SPARE_FOCUS_GATES="$(TOP_SPARE_FOCUS_GATES)" SPARE_FOCUS_FLOPS=$(TOP_SPARE_FOCUS_NEEDED) \
  SPARE_FOCUS_CLOCK=$(TOP_SPARE_FOCUS_CLOCK)

TOP_CHECK_SCRIPTS = scripts/check_floorplan_top.tcl scripts/check_floorplan_$(TOP_CHECK_FLOORPLAN).tcl \
  scripts/check_spares.tcl

check-top: $(RELEASE_TOP_DIR)/final.odb $(RELEASE_PATCH) $(TOP_CHECK_SCRIPTS)
	@mkdir -p $(RELEASE_TOP_DIR)/logs
	@$(TOP_CHECK_ENV) $(OPENROAD_RUN) scripts/check_floorplan_top.tcl > $(RELEASE_TOP_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "^(ok|FAIL|  )|failed" $(RELEASE_TOP_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(ok|FAIL|  )|failed" $(RELEASE_TOP_DIR)/logs/check_floorplan.log

# A copy of the routed top in which a NAND2, an inverter and the flop of
# west0 are used as a fix in metal would use them, the flop at the head of
# chain 16, group spine4 stands on spine3 and the register block's groups
# stand 60 um east. The spine's reach and the block's spares must fail with
# the rest. The misused group must be one that the release's patch
# leaves free, since the check allows the spares that the patch names.
TOP_SPARE_MISUSE := USED=west0 MOVED=spine4 ONTO=spine3 CHAIN=16 FAR=focus*
TOP_SPARE_MISUSE_GROUP := $(patsubst USED=%,%,$(filter USED=%,$(TOP_SPARE_MISUSE)))
TOP_BAD_DIR = $(RELEASE_TOP_DIR)/bad

check-top-spares-bad: $(RELEASE_TOP_DIR)/final.odb $(RELEASE_PATCH) tests/cases/spare_misuse.tcl check-top-spare-flop
	@mkdir -p $(TOP_BAD_DIR)
	@! grep -qP "^connect\tspare_$(TOP_SPARE_MISUSE_GROUP)_" $(or $(RELEASE_PATCH),/dev/null) \
	  || { echo "FAIL: the release's patch uses spares of $(TOP_SPARE_MISUSE_GROUP), so the case would judge them"; exit 1; }
	@DEF=$(RELEASE_TOP_DIR)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" OUTPUT=$(TOP_BAD_DIR)/spare_misuse.def \
	  $(TOP_SPARE_MISUSE) $(OPENROAD_RUN) tests/cases/spare_misuse.tcl > $(TOP_BAD_DIR)/spare_misuse.log 2>&1 \
	  || { tail -3 $(TOP_BAD_DIR)/spare_misuse.log; exit 1; }
	@$(TOP_CHECK_ENV) DEF=$(TOP_BAD_DIR)/spare_misuse.def $(OPENROAD_RUN) scripts/check_floorplan_top.tcl \
	  > $(TOP_BAD_DIR)/check_spares_bad.log 2>&1 && { echo "the check passed a top with used spares"; exit 1; } || true
	@$(call expect-lines,$(TOP_BAD_DIR)/check_spares_bad.log,$(SPARE_MISUSE_LINES) "spare reach .*spine" \
	  "free spares within 30 um of u_regs.* fall short")

# the same check on the floorplan, whose cells are not placed yet: outline,
# lanes, blocks, pins and layers
check-floorplan-top: $(TOP_DIR)/1_floorplan.odb $(TOP_CHECK_SCRIPTS)
	@$(TOP_CHECK_ENV) DEF=$(TOP_DIR)/1_floorplan.def FLOORPLAN_ONLY=1 $(OPENROAD_RUN) scripts/check_floorplan_top.tcl \
	  > $(TOP_DIR)/logs/check_floorplan_1.log 2>&1 \
	  || { grep -E "^(ok|FAIL|  )|failed" $(TOP_DIR)/logs/check_floorplan_1.log; exit 1; }
	@grep -E "^(ok|FAIL|  )|failed" $(TOP_DIR)/logs/check_floorplan_1.log

# Each case of TOP_FLOORPLAN_CASES is a copy of the floorplan with the faults
# of TOP_FLOORPLAN_FAULTS_<case> (tests/cases/floorplan_faults.py), which
# must fail with a FAIL line for each phrase of TOP_FLOORPLAN_LINES_<case>
# and with exactly TOP_FLOORPLAN_FAILED_<case> failed items.
# floorplan-case CASE
floorplan-case = $(PYTHON) tests/cases/floorplan_faults.py $(TOP_DIR)/1_floorplan.def $(TOP_BAD_DIR)/floorplan_$(1).def \
    $(TOP_FLOORPLAN_FAULTS_$(1)) > $(TOP_BAD_DIR)/floorplan_$(1).txt; \
  $(TOP_CHECK_ENV) DEF=$(TOP_BAD_DIR)/floorplan_$(1).def FLOORPLAN_ONLY=1 $(OPENROAD_RUN) scripts/check_floorplan_top.tcl \
    > $(TOP_BAD_DIR)/check_floorplan_$(1).log 2>&1 && { echo "the check passed the floorplan case $(1)"; exit 1; } || true; \
  $(call expect-lines,$(TOP_BAD_DIR)/check_floorplan_$(1).log,$(TOP_FLOORPLAN_LINES_$(1))); \
  grep -qx "$(TOP_FLOORPLAN_FAILED_$(1)) failed" $(TOP_BAD_DIR)/check_floorplan_$(1).log \
    || { echo "FAIL: not $(TOP_FLOORPLAN_FAILED_$(1)) failed items in $(TOP_BAD_DIR)/check_floorplan_$(1).log"; exit 1; }

check-floorplan-top-bad: $(TOP_DIR)/1_floorplan.odb $(TOP_CHECK_SCRIPTS) tests/cases/floorplan_faults.py
	@test -n "$(TOP_FLOORPLAN_CASES)" || { echo "FAIL: no bad floorplans are set for $(TOP_NAME)"; exit 1; }
	@mkdir -p $(TOP_BAD_DIR)
	@$(foreach case,$(TOP_FLOORPLAN_CASES),$(call floorplan-case,$(case));)

# The floorplan's strap width check (flow/common/power_grid.tcl) must refuse
# a copy of the floorplan with one M5 supply strap 24 nm wide.
check-power-grid-bad: $(TOP_DIR)/1_floorplan.odb flow/common/power_grid.tcl tests/cases/narrow_strap.tcl
	@mkdir -p $(TOP_BAD_DIR)
	@$(call expect-failure,$(TOP_BAD_DIR)/power_grid_bad.log,DB=$(TOP_DIR)/1_floorplan.odb \
	  $(PNR_RUN) tests/cases/narrow_strap.tcl,1 M5 straps narrower than 0.12 um: VDD 0.024 um at \(20.000, 20.000\))

# the derivative's floorplan, in a make of its own with its settings
check-floorplan-sq:
	@$(MAKE) --no-print-directory TOP_NAME=adare_wpc_sq floorplan-top check-floorplan-top

check-floorplan-sq-bad:
	@$(MAKE) --no-print-directory TOP_NAME=adare_wpc_sq floorplan-top check-floorplan-top-bad

check-power-grid-sq-bad:
	@$(MAKE) --no-print-directory TOP_NAME=adare_wpc_sq floorplan-top check-power-grid-bad

.PHONY: path-classes-top floorplan-top scan-top global-place-top place-top report-top image-top image-release check-top check-top-spares-bad \
        check-floorplan-top check-floorplan-top-bad check-floorplan-sq check-floorplan-sq-bad \
        check-power-grid-bad check-power-grid-sq-bad \
        ir-top cts-top clock-report-top global-route-top route-top report-route-top gds-top signoff-top image-route-top

floorplan-top: $(TOP_DIR)/1_floorplan.odb
scan-top: $(TOP_DIR)/2_scan.odb
global-place-top: $(TOP_DIR)/3_global_place.odb
place-top: $(TOP_DIR)/5_detail_place.odb
cts-top: $(TOP_DIR)/6_cts.odb
global-route-top: $(TOP_DIR)/7_global_route.odb
route-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds
signoff-top: $(TOP_DIR)/signoff.txt
report-top: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/summary_$(mode).txt)
	@for mode in $(TOP_MODES); do echo "$$mode:"; sed 's/^/  /' $(TOP_DIR)/reports/summary_$$mode.txt; done
image-top: doc/images/$(TOP_NAME)_placed.png
image-route-top: doc/images/$(TOP_NAME).png

check-top check-top-spares-bad check-floorplan-top check-floorplan-top-bad doc/images/$(TOP_NAME)_placed.png \
  doc/images/$(TOP_NAME).png: private THREADS = $(TOP_THREADS)

# the derivative's own settings
ifneq ($(TOP_NAME),$(TOP))
include flow/$(TOP_NAME).mk
endif

# the Makefile's own first target stays the default goal
.DEFAULT_GOAL :=
