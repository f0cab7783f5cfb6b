set ::clock_tree_built 1
source $::env(OPEN_SCRIPT)
source flow/common/checks.tcl
source $::env(ECO_HOOKS)

# layers and capacities of the base's routing
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -start_incremental

# patch
# Spare pins leave their tie net for the patch nets and the changed
# endpoints take the patch outputs. Every net that loses or gains a pin is
# touched, and the old logic stays where it is.
set block [ord::get_db_block]
set touched {}
set patch [open $::env(PATCH)]
foreach line [split [read $patch] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    create_net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "patch: no instance $name or net $net_name in the base"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: $name has no pin $pin"
      }
      # Spares and their tie nets are dont_touch in the base, which the
      # reconnection lifts for a moment and then puts back.
      set old [$iterm getNet]
      set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
      if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
      }
      foreach {object keep} $held {
        $object setDoNotTouch 0
      }
      if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
      }
      $iterm connect $net
      lappend touched $net_name
      foreach {object keep} $held {
        $object setDoNotTouch $keep
      }
    }
    "" {}
    default {
      error "patch: cannot read '$line'"
    }
  }
}
close $patch

# The touched nets lose their wires and are routed anew from their pins,
# and so do the nets of RIP_NETS, which the router could not get past in an
# earlier try.
set touched [lsort -unique [concat $touched $::env(RIP_NETS)]]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name to route again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $::env(REPORT_DIR)/eco_touched_nets.txt w]
puts $file [join $touched \n]
close $file

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1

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
