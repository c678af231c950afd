# Pool power grid: an M8/M9 mesh, M7 straps down to the partitions, rails for the strip

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strip cells and the mesh
define_pdn_grid -name pool -voltage_domains CORE -pins M9
add_pdn_stripe -grid pool -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid pool -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um, as in the partition: at 5.4 um the strip dropped
# 2.8% beside the register files, where the clock cells stand and the
# macros cut the rails.
add_pdn_stripe -grid pool -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid pool -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 every 5.4 um and M8 every 8 um: with M7 every 10.8 um and M8 every
# 25 um, the drop beside the register files (2.64% VDD at sign-off) lay
# mostly in the M6, M7 and M8 straps that carry the current sideways from
# the M9 straps, about a third in each. M8 carries no signals, and M7 was
# under 8% used by them.
add_pdn_stripe -grid pool -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid pool -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 5.0
# Each rail gets an M9 strap every 25 um, half the 50 um pitch of its bumps
add_pdn_stripe -grid pool -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
# The cut pitches keep pdngen's via arrays above M6 from breaking the
# spacing of the upper vias, which the default arrays do.
add_pdn_connect -grid pool -layers {M1 M2}
add_pdn_connect -grid pool -layers {M2 M5}
add_pdn_connect -grid pool -layers {M5 M6}
add_pdn_connect -grid pool -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid pool -layers {M7 M8}
add_pdn_connect -grid pool -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: the M7 straps drop onto their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells emt_part -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register files: M5 straps of their own every 1.35 um meet their M4 rails.
# With only the strip's straps every 5.4 um crossing them, the static drop
# reached 3.7% at a register file, against the pool's 1.8% share.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
