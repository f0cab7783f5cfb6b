# The slow corner times setup and the fast corner hold, in each mode that
# the flow repairs. The first mode takes the scenes slow and fast, the
# others MODE_slow and MODE_fast. A stage behind the tree sets
# ::clock_tree_built before it reads the constraints, so that the port
# budgets count from the tree's mean arrival.
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)

# scan_en takes a delay from each clock with -add_delay, which a second
# reading would add to instead of replacing, so those go first.
# In the functional modes the flow leaves scan_en free for the shift paths'
# sake, and its own paths to the scan enables then carry a delay from each
# clock to the registers of every other, a window that no wire meets once
# the trees differ. Sign-off holds scan_en constant in every mode, so the
# flow keeps only the hold checks to registers of the delay's own clock,
# which give the scan enable's tree its minimum delay.
proc read_mode_constraints {} {
  foreach mode $::env(MODES) {
    set_mode $mode
    set path [string map [list MODE $mode] $::env(SDC_PATTERN)]
    set file [open $path]
    set text [read $file]
    close $file
    if {[info exists ::constraints_read] && [string first {-add_delay [get_ports scan_en]} $text] >= 0} {
      foreach clock [all_clocks] {
        unset_input_delay -clock $clock [get_ports scan_en]
      }
    }
    read_sdc -mode $mode $path
    set_mode $mode
    set_false_path -setup -from [get_ports scan_en]
    foreach launch [all_clocks] {
      foreach capture [all_clocks] {
        if {$launch ne $capture} {
          set_false_path -from $launch -through [get_ports scan_en] -to $capture
        }
      }
    }
  }
  set_mode [lindex $::env(MODES) 0]
  set ::constraints_read 1
}

# The port budgets count from the register nearest the mean clock arrival,
# which is looked up when the constraints are read. On a routed layout they
# are read again once the parasitics are in, as sign-off reads them.
# Chosen on the wires as they stood at read_db, the register port's
# reference clocked 8.6 ps later than sign-off's at FF in release 1.1.
# read_spef -corner slow would reach only the first mode's scenes, so the
# file is read for every scene by name.
proc read_routed_parasitics {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
  read_mode_constraints
}

# The scenes stand before the constraints are read, since behind the tree
# the port budgets look up the registers' arrival in each of them.
set_mode [lindex $::env(MODES) 0]
foreach mode [lrange $::env(MODES) 1 end] {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
read_mode_constraints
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

# hold repair
# The kit's hold buffers give twice a BUFx2's delay for their area, so hold
# repair may take them. They stay barred otherwise, since setup repair would
# use them as slow buffers.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
