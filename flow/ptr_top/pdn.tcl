# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps serve the top's own cells in the spine, channels and edge strips, and stop at the banks.
# M6 to M9 run over everything.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# The banks take their current from the M6 straps through their own M5 straps. M7 is already at its widest
# width, so its share of the drop is set by its pitch. At 3.6 um it covers 40% of the M7 tracks, which signal
# routing barely uses. M6 keeps three quarters of its tracks in the spine.
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 3.6 -offset 1.8
# M8 and M9 carry no signals, so they run at the deck's largest width (2 um) and its spacing for wide metal.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Via arrays between the upper straps are capped at four by four cuts, because full arrays multiply the grid's
# size many times over. The capped V7 and V8 arrays hold under 0.1% of the drop.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch break the deck's via spacing, and V8 cuts under wide M9 break the stream-out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -max_rows 4 -max_columns 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# BANKS
# The banks bring their supply out as M5 straps, which V5 joins to the M6 straps above.
define_pdn_grid -name bank -macro -cells ptr_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M5 M6}

