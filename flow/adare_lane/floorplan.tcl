source flow/common/open.tcl
source flow/common/scan.tcl

# measured cell area
# Every flop is counted at the area of the scan twin that replaces it after
# this step, so the utilization holds once scan is in.
set block [ord::get_db_block]
set db [ord::get_db]
set twins [twin_table $::env(SCAN_TWINS)]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $twins [$master getName]]} {
    set twin [$db findMaster [dict get $twins [$master getName]]]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# outline
# The width is a whole multiple of 1.728 um and the height of 2.16 um, which
# hold whole numbers of sites, of row pairs and of the M1 to M5 track
# pitches, so that a lane placed on the top's grid, mirrored or not, keeps
# its tracks and rails in step with the top's.
set utilization $::env(UTILIZATION)
set aspect $::env(ASPECT)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $scan_area) / $utilization}]
set core_width [expr {sqrt($core_target / $aspect)}]
set core_height [expr {$core_width * $aspect}]
set die_width [expr {round(($core_width + 2 * $margin) / 1.728) * 1.728}]
set die_height [expr {round(($core_height + 2 * $margin) / 2.16) * 2.16}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TRACKS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization %.3f" [expr {($cell_area + $scan_area) / $core_area}]]
close $report

# pins
# Every pin faces the spine on the south edge. The broadcast word runs west
# to east in bit order, split by the clock at the middle of the edge, so
# that each field reaches all four regressors over at most half the edge.
# Configuration writes come in from the west end and results leave at the
# east end. Scan and test pins take the two ends, where each chain starts
# and ends.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set west [concat {scan_in[0] scan_out[0] scan_en test_mode cfg_valid} \
  [bus cfg_addr 5] [bus cfg_wdata 32] {bc_valid bc_start bc_last} \
  [bus bc_field_valid 4] [bus bc_data 32]]
set east [concat eng_rst_n [lrange [bus bc_data 64] 32 end] [bus res_sel 2] \
  res_done [bus res_data 40] {scan_in[1] scan_out[1]}]

set pitch $::env(PIN_PITCH)
set track_offset 0.009
set track_pitch 0.036
set middle [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set clock_gap [expr {2 * $pitch}]
place_pin -pin_name eng_clk -layer $::env(PIN_LAYER) -location [list $middle 0] -force_to_die_boundary
set x [expr {$middle - $clock_gap}]
foreach pin [lreverse $west] {
  place_pin -pin_name $pin -layer $::env(PIN_LAYER) -location [list $x 0] -force_to_die_boundary
  set x [expr {$x - $pitch}]
}
set x [expr {$middle + $clock_gap}]
foreach pin $east {
  place_pin -pin_name $pin -layer $::env(PIN_LAYER) -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# power grid
source flow/adare_lane/pdn.tcl

# checks
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_setup -verbose

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
