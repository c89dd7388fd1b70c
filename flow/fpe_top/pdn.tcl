add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 as in the partitions, mesh on M7 to M9
# The bumps land on the M9 straps, which are the block's supply pins. M7 carries the mesh down over the
# partitions, whose M6 straps it crosses.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 21.600 -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the V6 and V8 spacing rules, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, reached from the M7 straps over them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fpe_port -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, whose M4 supply pins the M5 straps cross
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_64x256} -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
