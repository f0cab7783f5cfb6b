# A lane whose signals may route up to M7 and whose pins sit on M6. The
# floorplan check must refuse it, since the lane ends at M5.
LANE_UTILIZATION := 0.60
LANE_PIN_LAYER := M6
LANE_SIGNAL_LAYERS := M2-M7
LANE_CLOCK_LAYERS := M4-M7
LANE_SCAN_CHAINS := 2
LANE_SPARE_PATTERN := spare_*
LANE_SPARE_CLOCKS := eng_clk:eng_clk
LANE_SPARE_REACH := 15
LANE_SPARE_SLACK := 1
