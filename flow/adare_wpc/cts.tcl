source flow/adare_wpc/open_scenes.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/adare_wpc/clock_cells.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::pair_cells $::env(CTS_PAIR)

# SRAM clock gates
# The tree builder would put the macros on a tree of their own, clocked
# well before the registers that talk to them. The clock gate of each macro
# port leaves the tree now and joins its registers' tree once it is built.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $::env(ACC_MACRO) $::env(RES_MACRO)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    lappend macro_gates [list $gate $iterm]
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: [llength $macro_gates] SRAM clock gates taken off the tree"

# spine geometry
# The trunks run on the spine's axis. The lanes of a column share the x of
# their clock pins, and the middle of the array lies between the outer
# columns.
set lanes [instances_of $::env(LANE_MACRO)]
set columns [dict create]
foreach lane $lanes {
  lassign [pin_location_of $lane eng_clk] x y
  dict lappend columns [format %.3f $x] $lane
}
set column_xs [lsort -real [dict keys $columns]]
set axis_y [spine_axis $lanes]
set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]

# With lanes in three rows the trunk runs to a centre between the two
# channels, and from it a branch of pairs along each channel, whose last
# pair drives the clock pins of the lanes facing that channel, column by
# column through a pair of its own where CTS_COLUMN_PAIRS is set. Points
# are given from the core's corner.
set channel_trunks [expr {[info exists ::env(CTS_ENG_CENTRE)] && $::env(CTS_ENG_CENTRE) ne ""}]
if {$channel_trunks} {
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  proc core_point {point} {
    global core_x0 core_y0
    lassign [split $point ,] x y
    return [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
  }
  # a tap at a given point, or at the mean place of its loads
  proc tap_point {point loads} {
    if {$point ne "mean"} {
      return [core_point $point]
    }
    set x 0.0
    set y 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] lx ly
      set x [expr {$x + [um $lx]}]
      set y [expr {$y + [um $ly]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  }
  set channel_lanes [dict create]
  foreach lane $lanes {
    lassign [pin_location_of $lane eng_clk] x y
    set found ""
    foreach {name points} $::env(CTS_ENG_CHANNELS) {
      lassign [core_point [lindex [split $points] end]] cx cy
      if {abs($y - $cy) < $::env(CTS_CHANNEL_REACH)} {
        set found $name
      }
    }
    if {$found eq ""} {
      error "no channel branch reaches the eng_clk pin of [$lane getName] at $x $y"
    }
    dict lappend channel_lanes $found [list [format %.3f $x] $lane]
  }
}

# port buffers
# The glitch-free mux and the root test muxes take sys_clk and ch_clk from
# an inverter pair beside each pin, and the test muxes scan_clk alike,
# which the port buffers of the placement leave out since it is held
# constant outside scan test.
set die [$block getDieArea]
foreach port {sys_clk ch_clk scan_clk} {
  set net [[$block findBTerm $port] getNet]
  lassign [pin_location $port] x y
  set loads [net_loads $net]
  if {$channel_trunks} {
    set x [expr {min(max($x, 2.0), [um [$die xMax]] - 2.0)}]
    set y [expr {min(max($y, 2.0), [um [$die yMax]] - 2.0)}]
    set port_net [add_pair ${port}_port $net $x $y]
    move_loads $loads $port_net
    # Loads far from the pin, such as the glitch-free mux's side of a clock
    # whose pin is on the other edge, take a relay pair beside them, which
    # keeps their clock's slew within limits.
    foreach relay $::env(CTS_PORT_RELAYS) {
      lassign [split $relay :] relay_port point
      if {$relay_port ne $port} {
        continue
      }
      lassign [core_point $point] relay_x relay_y
      set far {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] lx ly
        if {abs([um $lx] - $relay_x) + abs([um $ly] - $relay_y) < abs([um $lx] - $x) + abs([um $ly] - $y)} {
          lappend far $iterm
        }
      }
      move_loads $far [add_pair ${port}_relay $port_net $relay_x $relay_y]
      puts "cts: [llength $far] $port loads on a relay pair at $relay_x $relay_y"
    }
  } else {
    move_loads $loads [add_pair ${port}_port $net [expr {$x - 2.0}] $y]
  }
}

# sys_clk
# The register block sits at the west end of the spine, far from its clock
# pin: an inverter pair after the root test mux, a trunk of pairs along the
# axis and one tap beside the registers, whose tree is the tree builder's.
set tap_nets {}
set root [[[$block findInst u_clock_ctrl.u_sys_test_mux.u_out] findITerm Y] getNet]
lassign [inst_location u_clock_ctrl.u_sys_test_mux.u_out] x y
set loads [net_loads $root]
set trunk [add_pair sys_clk_root $root $x [expr {$y + 0.54}]]
set sinks_x [mean_x $loads]
if {$channel_trunks} {
  lassign [tap_point $::env(CTS_SYS_TAP) $loads] tap_x tap_y
  set sys_tap [add_pair sys_clk_tap $trunk $tap_x $tap_y]
} else {
  set trunk [add_trunk sys_clk_trunk $trunk $x $sinks_x $axis_y $::env(CTS_TRUNK_STEP)]
  set sys_tap [add_pair sys_clk_tap $trunk $sinks_x $axis_y]
}
move_loads $loads $sys_tap
lappend tap_nets $sys_tap

# ch_clk
# Its registers run the length of the spine, from the ADC flops at the east
# edge to the formatter's at the west: inverter pairs after the root test
# mux, and the tree builder's tree below them over all of them.
set root [[[$block findInst u_clock_ctrl.u_ch_test_mux.u_out] findITerm Y] getNet]
lassign [inst_location u_clock_ctrl.u_ch_test_mux.u_out] x y
set loads [net_loads $root]
set early_loads {}
set spine_loads {}
foreach iterm $loads {
  if {[matches_any [sink_owner [$iterm getInst]] $::env(CTS_CH_EARLY_SINKS)]} {
    lappend early_loads $iterm
  } else {
    lappend spine_loads $iterm
  }
}

# The capture input flops hang on a chain of pairs stacked beside the mux,
# whose delay sets them against the accumulator side, and a tree of their
# own below it keeps their clock's slew sharp along the east edge. The rest of ch_clk runs the spine
# to the formatter at the west end, and hangs on a pair of its own on the
# spine's axis at the mean x of its registers, so that the tree below it
# reaches both ends.
set ch_out [add_pair ch_clk_root $root $x [expr {$y + 0.54}]]
set ch_tap $ch_out
for {set stage 1} {$stage < $::env(CTS_CH_PAIRS)} {incr stage} {
  set ch_tap [add_pair ch_clk_root_$stage $ch_tap $x [expr {$y + 0.54 * ($stage + 1)}]]
}
move_loads $early_loads $ch_tap
lappend tap_nets $ch_tap
if {$channel_trunks} {
  set spine_tap $ch_out
  set stage 0
  foreach point $::env(CTS_CH_TAP) {
    lassign [tap_point $point $spine_loads] tap_x tap_y
    set spine_tap [add_pair ch_clk_spine[expr {$stage ? "_$stage" : ""}] $spine_tap $tap_x $tap_y]
    incr stage
  }
} else {
  set spine_tap [add_pair ch_clk_spine $ch_out [mean_x $spine_loads] $axis_y]
}
move_loads $spine_loads $spine_tap
lappend tap_nets $spine_tap
puts "cts: [llength $early_loads] ch_clk sinks beside the mux, [llength $spine_loads] on the spine"

# eng_clk: mux output, early branch and trunk
# The accumulator side (capture, its macros, the broadcast's read launch)
# hangs on a branch next to the mux, with pairs of its own to delay it.
# The trunk runs from the mux to the middle of the array, whose pair drives
# one pair at each lane column for the column's two lane clock pins, so
# that every lane pin sees the same stages. The rest of the top hangs on a
# tap beside the middle pair, and the tree builder's tree below it spans
# the spine.
set eng_root [[[$block findInst u_clock_ctrl.u_eng_mux.u_combine] findITerm Y] getNet]
lassign [inst_location u_clock_ctrl.u_eng_mux.u_combine] mux_x mux_y
set eng_loads [net_loads $eng_root]
set eng_out [add_pair eng_clk_mux $eng_root $mux_x [expr {$mux_y + 0.54}]]
set acc_tap $eng_out
for {set stage 0} {$stage < $::env(CTS_ACC_PAIRS)} {incr stage} {
  set acc_tap [add_pair eng_clk_acc_$stage $acc_tap [expr {$mux_x - 2.4 * ($stage + 1)}] [expr {$mux_y - 1.08}]]
}
# a buffer after the pairs, a finer step of delay than a pair
if {$::env(CTS_ACC_BUFFER) ne ""} {
  set acc_tap [add_buffer eng_clk_acc_delay $acc_tap [expr {$mux_x - 2.4 * ($::env(CTS_ACC_PAIRS) + 1)}] \
    [expr {$mux_y - 1.08}] $::env(CTS_ACC_BUFFER)]
  lappend ::hand_cells eng_clk_acc_delay_buffer
}
if {$channel_trunks} {
  set trunk $eng_out
  set stage 1
  foreach point $::env(CTS_ENG_TRUNK) {
    set trunk [add_pair eng_clk_trunk_$stage $trunk {*}[core_point $point]]
    incr stage
  }
  lassign [core_point $::env(CTS_ENG_CENTRE)] centre_x centre_y
  set centre [add_pair eng_clk_centre $trunk $centre_x $centre_y]
  set index 0
  foreach {name points} $::env(CTS_ENG_CHANNELS) {
    set branch $centre
    set stage 1
    foreach point [split $points] {
      lassign [core_point $point] x y
      set branch [add_pair eng_clk_${name}_$stage $branch $x $y]
      incr stage
    }
    set by_column [dict create]
    foreach entry [dict get $channel_lanes $name] {
      dict lappend by_column {*}$entry
    }
    foreach x [lsort -real [dict keys $by_column]] {
      if {$::env(CTS_COLUMN_PAIRS)} {
        set lane_net [add_pair eng_clk_lanes_$index $branch $x $y]
      } else {
        set lane_net $branch
      }
      foreach lane [dict get $by_column $x] {
        set pin [$lane findITerm eng_clk]
        $pin disconnect
        $pin connect $lane_net
      }
      incr index
    }
  }
  set axis_y $centre_y
} else {
  set trunk [add_trunk eng_clk_trunk $eng_out $mux_x $centre_x $axis_y $::env(CTS_TRUNK_STEP)]
  set centre [add_pair eng_clk_centre $trunk $centre_x $axis_y]
  foreach x $column_xs {
    set index [lsearch -exact $column_xs $x]
    set lane_net [add_pair eng_clk_lanes_$index $centre $x $axis_y]
    foreach lane [dict get $columns $x] {
      set pin [$lane findITerm eng_clk]
      $pin disconnect
      $pin connect $lane_net
    }
  }
}

# eng_clk sinks
# A clock gate goes with the registers behind it. The registers at the ends
# of the top's eng_clk scan chains join the accumulator side too, so that
# the registers on port paths stand within a few ps of each other.
set acc_loads {}
set rest_loads {}
set lane_master [[ord::get_db] findMaster $::env(LANE_MACRO)]
foreach iterm $eng_loads {
  set inst [$iterm getInst]
  if {[$inst getMaster] eq $lane_master} {
    continue
  }
  if {[matches_any [sink_owner $inst] $::env(CTS_ACC_SINKS)] || [on_port_path $inst]} {
    lappend acc_loads $iterm
  } else {
    lappend rest_loads $iterm
  }
}
move_loads $acc_loads $acc_tap
lappend tap_nets $acc_tap
if {[llength $rest_loads] > 0} {
  # with the channel branches the lanes sit a stage deeper, and so does the
  # rest of the top
  set rest_root [expr {$channel_trunks ? $centre : $trunk}]
  set rest_tap [add_pair eng_clk_rest $rest_root [expr {$centre_x + 2.4}] [expr {$axis_y - 1.08}]]
  if {$channel_trunks} {
    for {set stage 1} {$stage < $::env(CTS_REST_PAIRS)} {incr stage} {
      set rest_tap [add_pair eng_clk_rest_$stage $rest_tap [expr {$centre_x + 2.4}] [expr {$axis_y - 1.08 - 0.54 * $stage}]]
    }
  }
  move_loads $rest_loads $rest_tap
  lappend tap_nets $rest_tap
}

set_dont_touch [hand_cells]
global_connect
detailed_placement
puts "cts: [llength [hand_cells]] inverters placed by hand, [llength $acc_loads] sinks on the accumulator side"

# trees below the taps
# The trees behind the clock gates are built first, so that the taps'
# trees see the delay behind each gate and balance it against the free
# registers. No tree may wait for a later one to spare hold cells: the
# accumulator side's tree did so in some builds, up to 65 ps later than in
# others, and the pairs above the taps set the trees against each other.
set gated {}
foreach net $tap_nets {
  lappend gated {*}[gated_nets $net]
}
estimate_parasitics -placement
foreach nets [list $gated $tap_nets] report {gated taps} {
  clock_tree_synthesis -clk_nets [lmap net $nets {$net getName}] -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -no_tree_balance
  report_cts -out_file $::env(REPORT_DIR)/cts_$report.txt
}

# tree buffers inside a placement region
# Legalization moves a cell out of a region's box unless it belongs to the
# region's group, and had taken the root buffer of the capture input flops'
# tree 64 um from them and back. A buffer that the tree builder put in a box
# joins that region.
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    join_region $inst [um $x] [um $y]
  }
}

# SRAM clock gates back on their registers' tree
# Each gate stands beside its macro's clock pin, which takes 25 fF, too
# much for the gate, so a buffer of its own drives the pin. The gate hangs
# on the net that drives the leaf whose
# registers of the macro's own unit lie nearest, so that it stands level
# with that leaf's buffer, or a level higher where its wire to the macro is
# long.
foreach entry $macro_gates {
  lassign $entry gate iterm
  set inst [$iterm getInst]
  set name [$inst getName]
  set point [pin_location_of $inst [[$iterm getMTerm] getName]]
  set leaf [nearest_leaf $point [macro_owner $name]]
  if {$leaf eq ""} {
    error "no leaf net of [macro_owner $name] registers for $name"
  }
  set driver $leaf
  for {set level 0} {$level < [dict get $::env(CTS_MACRO_LEVELS) [[$inst getMaster] getName]]} {incr level} {
    set driver [leaf_parent $driver]
  }
  [$gate findITerm CLK] connect $driver
  lassign $point x y
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $gate setPlacementStatus PLACED
  set buffer_net [add_buffer [$gate getName]_clock [[$gate findITerm GCLK] getNet] $x $y $::env(CTS_MACRO_BUFFER)]
  $iterm disconnect
  $iterm connect $buffer_net
}

global_connect
detailed_placement

check_placement -verbose

# constraints again
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair at both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format end \
  > $::env(REPORT_DIR)/cts_hold_before_repair.txt
repair_hold $::env(CTS_HOLD_MARGIN)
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

source flow/common/spares.tcl
add_spares

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
