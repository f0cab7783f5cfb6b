proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set report_dir [setting SYNTH_REPORTS [file dirname $netlist]]
set stages_dir [setting SYNTH_STAGES]
file mkdir $report_dir

set_thread_count [setting SYNTH_THREADS 8]

# libraries, standard cells first so that they set the units
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# design rules
# Registers keep their names and polarity so that the netlist can be
# compared register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module [setting SYNTH_BLACKBOXES] {
  read_rtl -blackbox $module
}
foreach parameter [setting SYNTH_PARAMETERS] {
  read_rtl -parameter $parameter
}
read_rtl -top $top {*}[setting SYNTH_SOURCES]
link_design $top

set sdc_args {}
foreach folder [setting SYNTH_SDC_DIRS] {
  lappend sdc_args -read_dir $folder
}
read_sdc {*}$sdc_args [setting SYNTH_SDC]

# instantiated clock cells stay as written
foreach pattern [setting SYNTH_DONT_TOUCH] {
  set cells [get_cells -hierarchical -quiet $pattern]
  if {[llength $cells] == 0} {
    error "dont_touch pattern $pattern matches no cell"
  }
  set_dont_touch $cells
}

# clock gates
set gate [setting SYNTH_CLOCK_GATE]
if {$gate ne ""} {
  unset_dont_use $gate
  set_clock_gating -cells $gate -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS 4]
}

set stage_args {}
if {$stages_dir ne ""} {
  file delete -force $stages_dir
  set stage_args [list -stages $stages_dir]
}
synthesize -effort [setting SYNTH_EFFORT medium] {*}$stage_args
if {$stages_dir ne ""} {
  write_hints $stages_dir
}

write_netlist $netlist
write_register_record [file join $report_dir registers.tsv]

report_results
report_results > [file join $report_dir synth_report.txt]
report_cell_usage > [file join $report_dir cells.txt]
report_checks -path_count 20 -format end > [file join $report_dir checks_end.txt]
report_checks -path_count 5 > [file join $report_dir checks.txt]
