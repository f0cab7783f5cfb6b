set ::clock_tree_built 1
source $::env(OPEN_SCRIPT)
source flow/common/checks.tcl
source flow/eco_wiring.tcl
source $::env(ECO_HOOKS)

# patch, with the touched nets' wiring from the scratch route
# The scratch session held every other net, so their wires stay as the
# base has them.
set touched [apply_patch $::env(PATCH)]
set wiring [read_wiring $::env(ROUTED_WIRING)]
if {[lsort [dict keys $wiring]] ne $touched} {
  error "the routed wiring names [dict size $wiring] nets, the patch touches [llength $touched]"
}
load_wiring $wiring
set file [open $::env(REPORT_DIR)/eco_touched_nets.txt w]
puts $file [join $touched \n]
close $file

# No cell moved, so the fill stays and this places none.
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement -verbose

set faults [count_route_faults $::env(REPORT_DIR)/eco_final_drc.rpt]
if {$faults > 0} {
  error "$faults routing faults after the ECO"
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) [file rootname $::env(OUTPUT_DB)].v
