LANE := adare_lane
LANE_DIR := $(BUILD)/$(LANE)

# synthesis
# the RTL files are those that sign-off reads, in the design description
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
LANE_STRAP_PITCH := 5.4

# scan
# Two chains of equal length, each run up and down columns about 3 um wide
# so that it starts and ends beside its pins.
LANE_SCAN_CHAINS := 2
LANE_SCAN_STRIP_WIDTH := 3
LANE_SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_L

# placement
# The target density sits eight points above the utilization, so that the
# placer leaves room for repair buffers without packing the rows.
LANE_PLACE_DENSITY := 0.68
LANE_SEED := 1
