# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M9 straps, which are the block's supply pins. The
# rails run horizontally, so every via stack comes down from M9, which crosses
# all of them.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# At a 7.776 um pitch any 8.36 um wide macro lies fully under a strap of each net.
add_pdn_stripe -grid core -layer M9 -width 0.32 -pitch 7.776 -spacing 3.568 -offset 1.728 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# MACRO GRID
# The M8 straps that tie the M9 straps lie over the macros only. Over the rows
# a horizontal M8 strap would block the stacks of every rail in its shadow and
# cut those rails off.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid macros -layer M8 -width 0.4 -pitch 10.752 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
