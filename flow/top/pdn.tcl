# Top power grid: rails in the spine and strip rows, M7 straps onto the
# tiles' M6 pins, and M8 and M9 as a power-only mesh for the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and straps
# Most of the drop was along the rails under the rows of bus drivers at the
# tile edges, between via stacks 10.8 um apart. The M7 straps therefore come
# every 5.4 um per net, and at 0.288 um they block about as many M3 tracks
# as the 0.544 um straps did at twice the pitch.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35 -snap_to_grid

# M8 and M9 carry no signals, so they take the widest strap the kit allows
# (2 um) at the 1 um spacing that this width needs.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5

# Vias
# The rails reach M7 through a stack on every strap crossing. V6 arrays
# need the deck's 45 nm cut spacing, which the default 66 nm pitch breaks,
# and V8 arrays a wider pitch than the tool's default.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, fed through their M6 pins from the M7 straps
define_pdn_grid -name tile -macro -cells altay_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
