# usage: LIBS=.. TOP=.. TOP_NETLIST=.. TOP_SPEF=.. BLOCK_NETLIST=.. BLOCK_SPEF=.. BLOCKS=..
#
# Every level is linked from its own netlist, and the blocks' timing views
# are not read, so that each lane copy is timed through its own cells.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(BLOCKS) {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}
read_parasitics
