# core_clk trunk and spine, built ahead of the tree builder
# core_clk enters at the north edge centre. A trunk buffer under the SRAM
# row drives a centre buffer on the spine just above the partitions, which
# drives three spine buffers: west and east, each feeding the regional gates
# on its side, and one at the centre for the gates near it and for the
# ungated branch. The ungated branch (enable registers, gate control, the
# bridge's core side) hangs on a buffer of its own. The tree builder then
# builds only the nets below the gates and the ungated buffer, and ring_clk
# (TRUNK_TREE_NETS), so that it does not buffer the trunk again. The top
# regions and the ungated branch are brought to the partitions' latency
# after the tree (flow/fpe_top/post_cts.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
if { $trunk_master eq "NULL" } {
  utl::error FLW 30 "trunk: no cell $::env(TRUNK_BUFFER)"
}
set regional_pattern {^u_cg_(port[0-3]|ctx[0-3]|keys|ring)\.}

set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set x_centre [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]

# the port's loads: the ten regional gates and the ungated sinks
set regional {}
set ungated {}
foreach term [$port_net getITerms] {
  if { ![$term isInputSignal] } {
    continue
  }
  set inst [$term getInst]
  if { [regexp $regional_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
    lappend regional $term
  } else {
    lappend ungated $term
  }
}
if { [llength $regional] != 10 } {
  utl::error FLW 31 "trunk: [llength $regional] regional gates on core_clk, not 10"
}

# the spine runs just above the partitions, where the gates stand
set spine_y 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fpe_port" } {
    set spine_y [expr { max($spine_y, [[$inst getBBox] yMax]) }]
  }
}
set spine_y [expr { $spine_y + round($::env(TRUNK_SPINE_OFFSET) * $dbu) }]
# the trunk buffer stands just under the SRAM row below the port
set root_y [expr { [[$block getCoreArea] yMax] - 2 * $dbu }]
foreach inst [$block getInsts] {
  if { [string match fakeram7_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    if { [$box xMin] <= $x_centre && [$box xMax] >= $x_centre } {
      set root_y [expr { [$box yMin] - 2 * $dbu }]
    }
  }
}

proc trunk_buffer { name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x) - [$master getWidth] / 2 }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# a net named like an instance loses its parasitics in a SPEF
proc trunk_net { name driver } {
  set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

proc term_x { term } {
  set box [[$term getInst] getBBox]
  expr { ([$box xMin] + [$box xMax]) / 2 }
}

# the gates split by side: the partition and context gates hang on the
# west or east spine buffer, which stands at their mean position, and the
# ring and key store gates, which stand near the centre, on the centre one
# (run T9 hung the gate of partition 1, 44 um from the centre, on the
# centre buffer by distance, two buffer stages ahead of the others)
set sides [dict create west {} east {} mid {}]
foreach term $regional {
  if { [regexp {^u_cg_(ring|keys)\.} [[$term getInst] getName]] } {
    dict lappend sides mid $term
  } elseif { [term_x $term] < $x_centre } {
    dict lappend sides west $term
  } else {
    dict lappend sides east $term
  }
}

foreach side {west east} {
  if { ![llength [dict get $sides $side]] } {
    utl::error FLW 32 "trunk: no regional gate on the $side side"
  }
}

foreach term [concat $regional $ungated] {
  $term disconnect
}
set root [trunk_buffer core_clk_trunk_root $x_centre $root_y]
[$root findITerm A] connect $port_net
set centre [trunk_buffer core_clk_trunk_centre $x_centre [expr { $spine_y + 2 * $dbu }]]
[$centre findITerm A] connect [trunk_net core_clk_trunk $root]
set spine [trunk_net core_clk_spine $centre]
dict for {side terms} $sides {
  if { $side eq "mid" } {
    set x $x_centre
  } else {
    # the arm buffer stands midway between the side's two partition gates,
    # so that both partition pins lie the same wire length from it (run T9
    # put it at the mean of all the side's gates, 58 um past the gate of
    # partition 2, whose pin then read 264 ps)
    set port_x {}
    foreach term $terms {
      if { [string match u_cg_port* [[$term getInst] getName]] } {
        lappend port_x [term_x $term]
      }
    }
    if { [llength $port_x] != 2 } {
      utl::error FLW 35 "trunk: [llength $port_x] partition gates on the $side side, not 2"
    }
    set x [expr { ([lindex $port_x 0] + [lindex $port_x 1]) / 2 }]
  }
  set buffer [trunk_buffer core_clk_spine_$side $x [expr { $spine_y + 4 * $dbu }]]
  if { $side eq "mid" } {
    [$buffer findITerm A] connect $spine
  } else {
    # a repeater halfway out: the undivided arm of about 105 um read 65 ps
    # and a 195 ps slew with global-route parasitics (run T8)
    set repeater [trunk_buffer core_clk_spine_${side}_repeater [expr { ($x + $x_centre) / 2 }] [expr { $spine_y + 4 * $dbu }]]
    [$repeater findITerm A] connect $spine
    [$buffer findITerm A] connect [trunk_net core_clk_spine_${side}_arm $repeater]
  }
  set net [trunk_net core_clk_spine_$side $buffer]
  foreach term $terms {
    $term connect $net
  }
  if { $side eq "mid" } {
    set mid_net $net
  }
  puts [format "trunk: %s spine buffer at x %.1f um for %s" $side [expr { $x / double($dbu) }] \
    [lmap term $terms { [$term getInst] getName }]]
}

# the regional gates as one larger cell: a partition gate drives the
# partition's clock pin, where the larger gate halved a 92 ps output slew
# (run T8, global-route parasitics), and a region's gate drives the root
# of its tree, where synthesis's gate gave 155 ps of slew and 57 ps of
# delay in run T9 (context region 0)
set gate_master [$db findMaster $::env(TRUNK_GATE)]
if { $gate_master eq "NULL" } {
  utl::error FLW 36 "trunk: no cell $::env(TRUNK_GATE)"
}
foreach term $regional {
  [$term getInst] swapMaster $gate_master
}

# the ungated branch on its own buffer, at the centroid of its sinks
set sum_x 0
set sum_y 0
foreach term $ungated {
  lassign [[$term getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $ungated]
set ungated_buffer [trunk_buffer core_clk_ungated_root [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
[$ungated_buffer findITerm A] connect $mid_net
set ungated_net [trunk_net core_clk_ungated $ungated_buffer]
foreach term $ungated {
  $term connect $ungated_net
}
puts "trunk: $count ungated sinks on [$ungated_net getName]"

# the nets that the tree builder builds: below every clock gate that does
# not drive a partition pin alone, the ungated branch, and ring_clk
set tree_nets [list [$ungated_net getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set partition_only 1
  foreach term [$net getITerms] {
    if { [$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "fpe_port" } {
      set partition_only 0
    }
  }
  if { !$partition_only } {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
puts "trunk: the tree builder builds [llength $tree_nets] nets"
