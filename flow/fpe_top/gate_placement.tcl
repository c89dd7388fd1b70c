# regional clock gates, placed and fixed ahead of global placement
# Each partition's gate stands above its core_clk pin, each context gate at the mouth of its SRAM's pin channel,
# the key store gate under the enc and dec channel, and the ring gate on the spine at the centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_matching {block pattern {master_pattern *}} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 6 "no instance matches $pattern"
}

proc centre_x {box dbu} {
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

# the first free site of the row under (x, y), searched outwards
proc place_gate {block gate x y} {
  set dbu [$block getDbUnitsPerMicron]
  set width [[$gate getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach other [$block getInsts] {
          if {![$other isPlaced] || $other eq $gate} {
            continue
          }
          set taken [$other getBBox]
          if {[$taken xMin] < $candidate + $width && [$taken xMax] > $candidate
              && [$taken yMin] < [$box yMax] && [$taken yMax] > [$box yMin]} {
            set free 0
            break
          }
        }
        if {$free} {
          $gate setOrient [$row getOrient]
          $gate setLocation $candidate [$box yMin]
          $gate setPlacementStatus FIRM
          return
        }
      }
    }
  }
  utl::error FLW 7 "no free site for [$gate getName] near $x $y"
}

# each enable register beside its gate, found through any buffers between them
proc place_enable {block gate} {
  set dbu [$block getDbUnitsPerMicron]
  set net [[$gate findITerm ENA] getNet]
  set register ""
  while {$net ne "NULL" && $register eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set register $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register eq ""} {
    utl::error FLW 9 "no register drives the enable of [$gate getName]"
  }
  set box [$gate getBBox]
  place_gate $block $register [expr {[$box xMax] / double($dbu) + 0.5}] [expr {[$box yMin] / double($dbu) + 0.1}]
}

# partition gates above the partitions' clock pins
foreach port {0 1 2 3} {
  set partition [inst_matching $block "u_port$port" fpe_port]
  set pin [$partition findITerm core_clk]
  set top [expr {[[$partition getBBox] yMax] / double($dbu)}]
  set gate [inst_matching $block "u_cg_port$port*" ICG*]
  place_gate $block $gate [centre_x [$pin getBBox] $dbu] [expr {$top + 3.0}]
  place_enable $block $gate
}

# context gates under their SRAM's pin edge
foreach port {0 1 2 3} {
  set sram [inst_matching $block "*u_ctx$port*" fakeram7_*]
  set box [$sram getBBox]
  set x [expr {[$sram getOrient] eq "MY" ? [$box xMax] / double($dbu) + 3.0 : [$box xMin] / double($dbu) - 3.0}]
  set gate [inst_matching $block "u_cg_ctx$port*" ICG*]
  place_gate $block $gate $x [expr {[$box yMin] / double($dbu) - 3.0}]
  place_enable $block $gate
}

# key store gate under the enc and dec channel
set encrypt [[inst_matching $block "*enc_ram*" fakeram7_*] getBBox]
set decrypt [[inst_matching $block "*dec_ram*" fakeram7_*] getBBox]
set x [expr {([$encrypt xMax] + [$decrypt xMin]) / 2.0 / $dbu}]
set gate [inst_matching $block "u_cg_keys*" ICG*]
place_gate $block $gate $x [expr {[$encrypt yMin] / double($dbu) - 3.0}]
place_enable $block $gate

# ring gate on the spine at the centre
set core [$block getCoreArea]
set spine [expr {[[[inst_matching $block "u_port0" fpe_port] getBBox] yMax] / double($dbu) + 3.0}]
set gate [inst_matching $block "u_cg_ring*" ICG*]
place_gate $block $gate [centre_x $core $dbu] $spine
place_enable $block $gate
