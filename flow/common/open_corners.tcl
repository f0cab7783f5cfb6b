# The slow corner times setup and the fast corner hold. A stage behind the
# tree sets ::clock_tree_built before it sources this file, so that the port
# budgets count from the tree's mean arrival.
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(INPUT_DB)
read_sdc $::env(SDC)

# scan_en
# Sign-off holds scan_en constant in every mode, and in scan test it changes
# only between scan_clk edges 10 ns apart, so the flow repairs no setup path
# from it. Its hold paths stay.
if {[llength [get_ports -quiet scan_en]] > 0} {
  set_false_path -setup -from [get_ports scan_en]
}
source $::env(RC_SETTINGS)
# Long nets take the upper layers, which have less resistance per micron
# than the kit's average signal wire, so estimates take the layers that
# each level names.
if {[info exists ::env(SIGNAL_WIRE_LAYERS)]} {
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
}
set_dont_use $::env(DONT_USE)

# the layout tool's own settings
source $::env(LAYOUT_HOOKS)

# On a routed layout the constraints are read again once the parasitics
# are in, so that the port budgets count from the register that sign-off
# takes as nearest the mean clock arrival.
proc read_routed_parasitics {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
  read_sdc $::env(SDC)
}

# hold repair
# The kit's hold buffers give twice a BUFx2's delay for their area, so hold
# repair may take them. They stay barred otherwise, since setup repair would
# use them as slow buffers.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
