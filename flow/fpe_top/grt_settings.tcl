# global-route settings of the top, for the global-route stage
# (flow/fpe_top/pre_global_route.tcl) and for the trial route of the tree
# stage's last balance (flow/fpe_top/balance.tcl)
#
# Every east-west wire of the top runs in the 16 um strip between the
# partitions and the SRAM row, or over the SRAMs: the partitions take M1 to
# M6 and leave only M7, which runs north-south. Run T5 ended its first
# global route with 31 overflowing edges, all horizontal (M2 5, M4 15, M6
# 11), after 4,035 s, and then stopped in the incremental route after
# repair (GRT-0232).

# Clock nets without the tree's non-default rule
# After each round of 15 congestion iterations with overflow left, the router
# dropped the double-spacing rule of one clock net and began the next round:
# eleven rounds (clknet_0_*, the regional gates' outputs, delaynet_*), most of
# the 4,035 s. The rule is dropped here from every clock net at once, so that
# the strip's capacity is known from the first round.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt settings: non-default rule taken off $ndr_nets nets"

# More of M4 and M6 for global route
# The platform derates every layer by 0.25 at the floorplan, which the placer
# also reads. The overflow is on the horizontal layers, where the top's wires
# are long straight buses between registers in the strip with few pin
# accesses, so M4 and M6 are derated by 0.15 for global route only. M2 keeps
# 0.25 for pin access.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
