# ============================================================================
# pdn.tcl    Power grid from M1 rails to the M9 bump mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 straps run over the macros as well, so that the macros' M4
# supply pins are reached from M5. The M5 pitch sets how far the thin M1
# and M2 rails carry the current of busy adder rows and how many vias feed
# each macro, and at 5.4 um these alone read 10 mV of the workload's drop.
# M7 takes only the widths of its width table, so it gains by pitch.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 1.800 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.400 -offset 2.700

# Power-only mesh under the bumps. The 1.1 um gap between the nets is the
# spacing of wide M8 and M9 wires.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.400 -offset 1.350
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.400 -offset 1.350

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that keep the V6 and V8 arrays to the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
