source flow/common/open_corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# port buffers
# Every input and output that switches gets a buffer of its own beside its
# pin, so that the top sees one known load and driver at each lane pin.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement

# clock tree
# Clock wires are priced as M5, where the tree's trunks run.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(REPORT_DIR)/cts.txt

# constraints again
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair at both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
write_summary $::env(REPORT_DIR)/summary_cts.txt
write_clock_report $::env(REPORT_DIR)/clock_cts.txt eng_clk

source flow/common/spares.tcl
add_spares

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
