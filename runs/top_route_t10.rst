T10: the top on R5's views, with the trunk and balance reworked
================================================================

T10 ran ``make top-final TOP_THREADS=8`` on the signed-off partition R5:
the partition's views written one corner a session, then the top from
synthesis to GDS. Two attempts stopped early and were rerun from the tree
stage after a fix each (below). This record was written while its later
stages ran; the sections name what each figure comes from.

What changed since T9
---------------------

Each change came from reading T9's routed clock paths (flow/fpe_top/):

- trunk.tcl: each spine arm buffer stands midway between its side's two
  partition gates, so both pins lie the same wire length from it. T9 put it
  at the mean of all the side's gates, 58 um past the gate of partition 2,
  whose pin then read 264 ps. The trunk's buffers and the ten regional
  gates are SLVT (BUFx16f, ICGx5), about 15% faster a stage: in LVT the
  pins read 257 to 267 ps with global-route parasitics in trial X5. The
  region gates are ICGx5 like the partition gates: synthesis's gate of
  context region 0 drove its tree at 155 ps of slew and 57 ps of delay.
- pre_cts.tcl: a leaf group whose registers' bounding box centre falls on
  a macro is split at the widest gap between its registers, and every gate
  copy stands at the register nearest its group's centroid. The tree
  builder moves a gate to the centre of its loads' bounding box; in T9 a
  gate of 16 registers of context region 0, 11 west of the SRAM of context
  1 and 5 east of it, went east of that SRAM, and the 11 got their clock
  over 38 um of wire at 139 ps of slew, 100 ps after the rest of the region.
- balance.tcl: after the tree-stage balance on the M5 wire estimate, the
  tree is global-routed once (settings shared with the global-route stage
  in grt_settings.tcl) and the regions and the ungated branch are balanced
  again on those parasitics, by taking chain buffers off or putting them
  on; the trial route is then dropped. The estimate read T9's context
  regions 42 to 150 ps early against its routed figures.
- config.mk: the hold ECO after detailed route (flow/scripts/eco.tcl), as
  in the partition, to 10 ps at the slow and fast corners.

Trial X5 took T9's placement (R4's views) through the tree stage and a first
global route with the first three changes, balancing inside the global-route
stage: partition pins 226 to 249 ps (T9 at that stage 218 to 269), every
top register 486 to 568 ps against the partitions' 484 to 559 ps (T9: 514
to 721), worst hold before repair -16 ps. In T10's first attempt that
balance stopped the stage's repair_timing with EST-0104 (inconsistent
parasitics state), so it moved into the tree stage on a trial route; the
second attempt stopped because the flow clears GLOBAL_ROUTE_ARGS in the
tree stage, and the trial route now names its arguments.

Flow
----

::

   views: R5's final database, one corner a session (slow, typical, fast)
   floorplan: die 358.128 x 299.160 um, top utilization 51.7%
   cts prepare: 33 clock gates split, 232 copies at the leaves; 7 copies more where a group straddled an SRAM
   trunk: west arm buffer at x 89.3 um, east at 269.9 um; 280 nets for the tree builder
   balance, tree stage (M5 estimate): partition pins at 189.0 ps on average, branch middles 470.4 to 477.3 ps (target 476.0)
   balance, trial global route: pins at 224.3 ps on average, target 511.3 ps; -1 to +1 chain buffer a branch
   tree step: 4,131 hold buffers (T9: 4,118); 17.2 min
   global route: pins 212.2 to 236.2 ps, top registers 466.9 to 586.5 ps (report of the stage's first route)
   global route: setup +0.98 ps after repair, hold_fix 850 endpoints, 1,346 buffers (T9: 1,567 and 3,579); 16.6 min (T9: 69 min)
