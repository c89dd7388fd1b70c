# after detailed route: the routed database, then the timing ECO, without the antenna check
# ASAP7 has no antenna rules. The stock step's antenna check that follows
# stood for over 45 minutes on the 10,641-pin scan_en net of the partition
# (run R1) before anything was written; sign-off runs its own check. The
# database is written here, and the step ends. The ECO's extraction drops
# the router's patches, so the ECO writes the database after each of its
# detailed routes and before it extracts again.
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
set ::eco_routed 0
if { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
  source $::env(PROJECT_DIR)/flow/scripts/eco.tcl
}
puts "post detail route: 5_2_route.odb written, the stock antenna check left to sign-off"
exit 0
