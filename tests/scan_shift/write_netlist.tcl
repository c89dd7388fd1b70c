read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)

# signal pins of every cell kind in the block, for tracing and stand-ins
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
}
set out [open $::env(SCAN_CELLS) w]
dict for {name master} $masters {
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG} } {
      puts $out "$kind $name [$mterm getName] [$mterm getIoType]"
    }
  }
}
close $out
