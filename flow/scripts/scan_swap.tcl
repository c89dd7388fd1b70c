set block [ord::get_db_block]
set db [ord::get_db]

# clock gates with a constant enable
# Folding the reset into the enable leaves some gates whose enable is tied
# high (384 S-box registers of the key schedule in the partition). Such a
# gate passes every edge, but OpenSTA propagates no clock through it, so
# its registers would stay untimed through placement. Its loads move to its
# clock input and the gate goes.
set bypassed 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set driver [expr {$enable == "NULL" ? "NULL" : [$enable getFirstOutput]}]
  if { $driver == "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  foreach term [$gated getITerms] {
    if { [$term getInst] != $gate } {
      $term disconnect
      $term connect $clock
    }
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "scan swap: $bypassed clock gates with a constant enable bypassed"

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if { $scan_enable == "NULL" } {
  error "scan enable port $::env(SCAN_ENABLE_PORT) has no net"
}

# flops to scan flops
# Every DFFHQN size has an SDFH of the same drive and threshold voltage.
# The scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"

# no plain flop may stay behind
# Only the reset synchronizers keep their asynchronous flops, which have no
# scan twin.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF} $master_name] && ![regexp {^DFFASRHQN} $master_name] } {
    error "scan swap: [$inst getName] ($master_name) has no scan equivalent"
  }
}

# clock gates open in shift and in test mode
# One OR of the two pins drives every gate's test enable, and repair
# buffers it later. A level without TEST_MODE_PORT opens them on scan_en.
set test_enable_net $scan_enable
if { [info exists ::env(TEST_MODE_PORT)] } {
  set test_mode [[$block findBTerm $::env(TEST_MODE_PORT)] getNet]
  if { $test_mode == "NULL" } {
    error "test mode port $::env(TEST_MODE_PORT) has no net"
  }
  set test_enable_net [odb::dbNet_create $block clock_gate_test_enable]
  set test_enable_or [odb::dbInst_create $block [$db findMaster $::env(CLOCK_GATE_TEST_OR)] clock_gate_test_or]
  [$test_enable_or findITerm A] connect $scan_enable
  [$test_enable_or findITerm B] connect $test_mode
  [$test_enable_or findITerm Y] connect $test_enable_net
}
set gates 0
foreach inst [$block getInsts] {
  if { ![regexp {^ICGx} [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  if { $tie == "NULL" || [$tie getName] == [$test_enable_net getName] } {
    continue
  }
  set driver [$tie getFirstOutput]
  if { $driver == "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $test_enable_net
  incr gates
}
puts "scan swap: $gates clock gates opened through [$test_enable_net getName]"
if { $gates == 0 && [info exists test_enable_or] } {
  odb::dbInst_destroy $test_enable_or
  odb::dbNet_destroy $test_enable_net
}

# ties left without a load
foreach inst [$block getInsts] {
  if { ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] } {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}
