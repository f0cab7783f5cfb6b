# usage: LIBS=.. LEFS=.. DEF=.. RC_SETTINGS=.. [EXTRACTION_RULES=..] [SPEF=..] NETLIST=..
#        openroad -exit scripts/layout_views.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
source $::env(RC_SETTINGS)

# A routed layout is extracted, a placed one estimated from its placement.
# Without SPEF only the netlist is written.
if {[info exists ::env(EXTRACTION_RULES)]} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(SPEF)
} elseif {[info exists ::env(SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
write_verilog $::env(NETLIST)
