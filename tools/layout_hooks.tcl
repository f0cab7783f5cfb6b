# crosstalk cures
# The layout tool's repairs also buffer nets that switching neighbours could
# disturb (resets, block inputs, wires over the lanes), which no limit asks
# for and sign-off does not time. They stay off.
set_signoff_parts -noise_cures 0

# hold repair
# Without this the tool's hold repair also pads ends that already meet the
# margin, against wiring still to come. The later stages repair what
# routing takes instead.
set ::hold_repair_options {-hold_missed_only}

# design repair
# Without this the tool's design repair leaves the nets of ports under case
# analysis with all their loads, whatever their slew, and test_mode reaches
# every lane.
set ::repair_design_options {-case_ports}

# extraction for the timer
# The tool's extraction hands the timer its parasitics at once with
# -for_timing. Without it they reach timing only through write_spef and
# read_spef.
proc extract_routes {rc_rules} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
}

# repair on extracted routes
proc repair_on_routes {setup_margin hold_margin rc_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rc_rules] -hold_args $::hold_repair_options -more_rounds
}
