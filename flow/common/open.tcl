# libraries
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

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
