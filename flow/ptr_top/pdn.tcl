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
# Each bank draws about 100 mA, which its M5 straps take from the M6 straps above them. M6 runs at its widest
# every 5.4 um and M7 every 10.8 um, so that the M6 run between two M7 feeds stays short. M6 keeps three quarters
# of its tracks in the spine.
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Via arrays between the wide upper straps are capped at a few cuts. Their resistance is negligible beside the
# straps, and full arrays multiply the grid's size many times over.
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

