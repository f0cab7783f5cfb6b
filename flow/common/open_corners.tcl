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
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
