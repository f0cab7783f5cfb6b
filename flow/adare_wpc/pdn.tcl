add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top mesh and rails
# The M6 and M7 mesh runs over everything, lanes included, and its M7
# straps are the design's supply pins. The top's rails reach it through M5
# straps, which the blocks' obstructions cut.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(M5_STRAP) m5_width m5_spacing
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $::env(STRAP_PITCH) -offset 0.3
lassign $::env(M6_STRAP) strap_width strap_spacing strap_offset
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing $strap_spacing -pitch $::env(STRAP_PITCH) \
  -offset $strap_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(MESH_PITCH) -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 arrays break the cut spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# lanes: their M5 straps are their supply pins, joined from the M6 mesh
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::env(LANE_MACRO)
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs: M5 straps over each macro cross its M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $::env(ACC_MACRO) $::env(RES_MACRO)] \
  -halo $::env(HALO_X)
add_pdn_stripe -grid srams -layer M5 -width $m5_width -spacing $m5_spacing -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# no strap narrowed to fit a channel
check_strap_widths {VDD VSS} M5 $m5_width
