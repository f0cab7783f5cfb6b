LANE := adare_lane
LANE_DIR := $(BUILD)/$(LANE)

# synthesis
LANE_DESIGN := designs/adare_lane.json
LANE_RTL := $(shell $(PYTHON) scripts/design_files.py $(LANE_DESIGN))
LANE_SDC_COMPUTE := constraints/adare_lane_compute.sdc
LANE_SDC_SOURCES := $(wildcard constraints/adare_lane_*.sdc)
LANE_CLOCK_GATE := ICGx2_ASAP7_75t_R
LANE_CLOCK_GATE_MIN_BITS := 4

# floorplan
# The core is sized from the synthesized cell area with every flop counted
# at the area of its scan twin, at the utilization that the plan sets for a
# lane. The aspect ratio (height over width) is the plan's 69 by 67 um.
LANE_UTILIZATION := 0.60
LANE_ASPECT := 1.03
LANE_CORE_MARGIN := 1.08
LANE_PIN_LAYER := M3
LANE_PIN_PITCH := 0.216
LANE_TAP_DISTANCE := 25
# The lane owns M1 to M5. M1 carries the cells' pins and the rails, so
# signals route from M2, and the clock on M4 and M5, which have less
# resistance per micron.
LANE_SIGNAL_LAYERS := M2-M5
LANE_CLOCK_LAYERS := M4-M5
# Nets over 20 um took M4 and M5 for over half their length in the routed
# lane of release 1.0, so estimates price signal wires on them.
LANE_SIGNAL_WIRE_LAYERS := M4 M5
LANE_STRAP_PITCH := 5.4

# scan
# Two chains of equal length, each run up and down columns about 3 um wide
# so that it starts and ends beside its pins. Each chain's end reaches its
# output buffer through an AND gate with test_mode.
LANE_SCAN_CHAINS := 2
LANE_SCAN_STRIP_WIDTH := 3
LANE_SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_L
LANE_SCAN_OUT_GATE := AND2x2_ASAP7_75t_L

# placement
# The target density sits eight points above the utilization, so that the
# placer leaves room for repair buffers without packing the rows.
LANE_PLACE_DENSITY := 0.68
LANE_SEED := 1

# spare cells
# Nine groups on an even three-by-three grid, so that each lies within
# 12.2 um of every place in the core. Each holds two inverters, a buffer,
# two NAND2, two NOR2, an AOI21, an OAI21, an XNOR2, an AO22 (the kit's
# 2-to-1 select, with a spare inverter on the select) and two scan flops on
# eng_clk, all tied low by the group's own tie cell.
LANE_SPARE_LAYOUT := grid
LANE_SPARE_RADIUS := 14
LANE_SPARE_KINDS := inv:INVx2_ASAP7_75t_L:2 buf:BUFx2_ASAP7_75t_L:1 nand2:NAND2x1_ASAP7_75t_L:2 \
  nor2:NOR2x1_ASAP7_75t_L:2 aoi21:AOI21x1_ASAP7_75t_L:1 oai21:OAI21x1_ASAP7_75t_L:1 \
  xnor2:XNOR2x1_ASAP7_75t_L:1 ao22:AO22x1_ASAP7_75t_L:1
LANE_SPARE_ROTATION :=
LANE_SPARE_FLOPS := 2
LANE_SPARE_CLOCKS := eng_clk:eng_clk
LANE_SPARE_CLOCK_SINKS := 4
LANE_SPARE_CLOCK_REACH := 60
# The floorplan check knows the spares by name and holds every cell placed
# when the groups were chosen within 15 um of a group, with 1 um for the
# moves of legalization.
LANE_SPARE_PATTERN := spare_*
LANE_SPARE_REACH := 15
LANE_SPARE_SLACK := 1

# clock tree
# The tree is rooted at eng_clk, in the middle of the south edge. Of the
# 1,637 flops, 1,583 sit behind the 141 clock gates (9 to 12 each) and 54
# are free, so the tree proper has 195 sinks. Leaf clusters of at most 12
# sinks give 36 leaf buffers under four branch buffers and the root, and a
# gated flop is four cells from the pin: root, branch, leaf and gate. The
# tree builder pads the free flops' leaves to the gates' own delay, which
# the skew limit covers. Clock wires are priced as M5, the layer of the
# trunks, at about a third of the platform's clock wire resistance.
LANE_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
LANE_CTS_BUFFERS := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
LANE_CTS_CLUSTER_SIZE := 12
LANE_CTS_MAX_SKEW := 15
LANE_CTS_WIRE_LAYER := M5
LANE_PORT_BUFFER := BUFx2_ASAP7_75t_L

# repair after the tree
# The tree stage on placement estimates only mends setup where it fails.
# Global routing repairs setup with 10 ps in hand for detailed routing, after
# which the lane gets no more repair. Hold is repaired with 8 ps in hand at
# both stages, so that the routed lane keeps at least 5 ps at the fast
# corner: flat timing of the top reads hold inside a block 4 to 6 ps worse
# than the block alone. Hold repair may take the kit's hold buffers.
LANE_CTS_SETUP_MARGIN := 0
LANE_SETUP_MARGIN := 10
LANE_HOLD_MARGIN := 8
LANE_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
# Global routing capacity is cut by half on M2, which also carries the
# cells' pin access and the rails, by 30% on M3 and by 20% on M4 and M5.
# Detailed routing follows only if setup misses by at most 10 ps on the
# global routes.
LANE_ROUTE_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.2 M5 0.2
LANE_ROUTE_SETUP_LIMIT := 10
# An RVT clock gate that repair leaves unsized needs RVT fill beside it, as
# at the top.
LANE_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
LANE_PHYSICAL_CELLS := $(TAP_CELL) $(LANE_FILL_CELLS)
RC_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
LANE_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
LANE_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# timing views, one corner a session
LANE_LIBS_slow := $(LIBS_SS)
LANE_LIBS_typical := $(LIBS_TT)
LANE_LIBS_fast := $(LIBS_FF)
