# clock wire estimate
# The platform's clock wire resistance is 51 ohm/um, while the tree is
# routed on M4 to M7. M5 is the middle of that range, as in the partition.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree while it is built
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers.
# They are hung on the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "pre_cts: [dict size $::sram_clocks] SRAM clock pins set aside"

# test control nets
source $::env(PROJECT_DIR)/flow/scripts/test_trees.tcl
detailed_placement
