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

# leaf gates and test control nets, as in the partition
# Every synthesis gate below a regional gate is split into leaf copies of at
# most LEAF_GATE_FLOPS registers; the ten regional gates stay on the spine.
set ::env(LEAF_GATE_KEEP) u_cg_*
source $::env(PROJECT_DIR)/flow/scripts/cts_prepare.tcl

# leaf groups that straddle a macro
# The tree builder moves each clock gate to the centre of its loads'
# bounding box before it builds the gate's tree. The split places a leaf
# group by count, and at the top a group can lie on both sides of an SRAM:
# in run T9 a copy for 16 registers of context region 0, 11 of them west
# of the SRAM of context 1 and 5 east of it, stood east of that SRAM, the
# tree builder put its buffers there, and the 11 registers got their clock
# over 38 um of wire at 139 ps of slew, 100 ps after the rest of the region.
# A group whose bounding box centre falls on a macro is split here at the
# widest gap between its registers, along x or y, until no centre does;
# each new part gets a gate copy of its own, and every copy stands at the
# register nearest its group's centroid.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
proc on_macro { x y boxes } {
  foreach box $boxes {
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}
proc box_centre { loads } {
  set xs [lmap term $loads { lindex [[$term getInst] getLocation] 0 }]
  set ys [lmap term $loads { lindex [[$term getInst] getLocation] 1 }]
  list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
}
# the two parts on either side of the widest gap along either axis
proc split_at_gap { loads } {
  set best_gap -1
  foreach axis {0 1} {
    set keyed [lsort -integer -index 0 [lmap term $loads { list [lindex [[$term getInst] getLocation] $axis] $term }]]
    for { set i 1 } { $i < [llength $keyed] } { incr i } {
      set gap [expr { [lindex $keyed $i 0] - [lindex $keyed [expr { $i - 1 }] 0] }]
      if { $gap > $best_gap } {
        set best_gap $gap
        set parts [list [lmap item [lrange $keyed 0 [expr { $i - 1 }]] { lindex $item 1 }] \
          [lmap item [lrange $keyed $i end] { lindex $item 1 }]]
      }
    }
  }
  return $parts
}
set split 0
set moved 0
foreach gate [clock_gates $block] {
  if { [string match $::env(LEAF_GATE_KEEP) [$gate getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set todo [list [gate_loads $gated $gate]]
  set groups {}
  while { [llength $todo] } {
    set loads [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if { [llength $loads] > 1 && [on_macro {*}[box_centre $loads] $macro_boxes] } {
      lappend todo {*}[split_at_gap $loads]
    } elseif { [llength $loads] } {
      lappend groups $loads
    }
  }
  set index 0
  foreach loads $groups {
    if { $index == 0 } {
      set copy $gate
    } else {
      set name "[$gate getName]_part$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block "[$gated getName]_part$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach term $loads {
        $term disconnect
        $term connect $net
      }
      incr split
    }
    lassign [centroid $loads] cx cy
    set best ""
    set best_distance 0
    foreach term $loads {
      lassign [[$term getInst] getLocation] x y
      set distance [expr { abs($x - $cx) + abs($y - $cy) }]
      if { $best eq "" || $distance < $best_distance } {
        set best [$term getInst]
        set best_distance $distance
      }
    }
    $copy setLocation {*}[$best getLocation]
    $copy setPlacementStatus PLACED
    incr moved
    incr index
  }
}
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
puts "pre_cts: $split gate copies added where a leaf group straddled a macro; $moved gates at the register nearest their group's centroid"

# the core_clk trunk and spine
source $::env(PROJECT_DIR)/flow/fpe_top/trunk.tcl
detailed_placement
