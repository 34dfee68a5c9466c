# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1, doubled on M2, then straps alternating in direction up to M9.
# M6 and M8 both run east-west, so the M7 straps are what join the lower grid
# to the mesh. The block's supply pins are on M9. The straps from M7 up are
# centred on tracks, since M7 takes only on-grid wires.
#
# M7 to M9 have about 0.4 ohm a square in the extraction rules, so the drop
# is made mostly in the top mesh, spreading from the bumps. In run signoff-t2
# (straps of 1.6 um at 10.8 um on M8 and M9, M7 at 10.8 um) the drop at the
# specification's macro power read 3.1% on VDD and 3.9% on VSS. M8 and M9
# carry signals nowhere, so their straps are 1.8 um wide (the rules allow 2.0)
# at a 6.0 um pitch, with 1.2 um between the rails (at least 1.0 for wide
# metal), and M7 doubles to a 5.4 um pitch; M7 carries 2% of the signal wire.
# Each bump then feeds two or three straps of its rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Each macro's M4 supply pins get their own M5 straps, tied to the M6 straps
# that cross the macro.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
