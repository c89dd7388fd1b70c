# after detailed route at the top: the routed database, then the top's ECO
# As flow/scripts/post_detail_route.tcl (the partition's), but the ECO is the
# top's own (flow/fpe_top/eco.tcl), which mends setup, slew and clock slew
# as well as hold, in rounds. The stock antenna check that would follow is
# left to sign-off (ASAP7 has no antenna rules).
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
source $::env(PROJECT_DIR)/flow/fpe_top/eco.tcl
puts "post detail route: 5_2_route.odb written, the stock antenna check left to sign-off"
exit 0
