# usage: LIBS=.. TOP_DB=.. TOP_SPEF=.. MODE=.. CORNER=.. SDC=.. OUTPUT=.., openroad -exit scripts/flat_constraints.tcl
#
# The top's constraints as its own sign-off resolves them: the lanes as
# timing views, the port budgets counted from the mean clock arrival over
# the top's registers. The flat run reads the written copy, so that each
# port keeps the reference pin that the top's timing gives it.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)

set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
