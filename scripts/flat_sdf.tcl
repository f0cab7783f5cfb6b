# usage: the settings of flat_load.tcl, SDF=.. openroad -exit scripts/flat_sdf.tcl
#
# No constraints are read, so that case analysis removes no arc of the
# clock controls from the file.

source scripts/flat_load.tcl
write_sdf -divider . -digits 4 $::env(SDF)
