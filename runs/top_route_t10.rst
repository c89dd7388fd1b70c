T10: the top on R5's views, with the trunk and balance reworked
================================================================

T10 ran ``make top-final TOP_THREADS=8`` on the signed-off partition R5:
the partition's views written one corner a session, then the top from
synthesis to GDS. Two attempts stopped early and were rerun from the tree
stage after a fix each (below); the third ran from the tree stage to GDS in
1 h 41 min.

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
   detailed route: 22,476 violations after the first pass, 0 at the end; 38 min
   eco before (flow's extraction): setup -45.9 ps (TNS -1,302 ps), hold +4.8 ps
   eco: 16 endpoints under 10 ps of hold, 16 hold buffers, 40 nets routed again; eco after: hold +9.7 ps
   route stage with both detailed routes: 59 min; final report and GDS: 4 min

Sign-off
--------

``signoff run signoff/fpe_top.toml`` on T10's results with R5's views::

   SIGNOFF FAIL fpe_top (not signed off): 24 passed; failed: levels; open: mutants, slack, clocks, electrical, record

levels failed only on its pending row: the partition's sign-off report now
says PASS, so the row was removed, and ``--only levels`` then passed. Every
other check but the open ones passes: DRC (258 rules, 0 markers), LVS,
routing, parasitics, equiv, rtl, gatesim (18 of 18), crossings, macros,
sdc, constrained, exceptions, corners, goals, IR drop 0.713% (VDD) and
0.676% (VSS) against 1.5%, power 134.4 mW at TT on the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (views of R4)
     - T10 (views of R5)
   * - setup, func SS (ps)
     - -37.3, 25 endpoints, TNS -288
     - -45.9, 121 of 21,627 endpoints, TNS -1,306
   * - hold, every mode and corner
     - FF -17.7 (13), TT -9.0 (6), SS -8.2 (4)
     - met
   * - slew over 0.32 ns, SS / TT / FF pins
     - 211 / 34 / 75
     - 214 / 16 / 17 (worst 0.477 ns on the key broadcast)
   * - clock slew at TT over 60 ps
     - 18 pins, 146.0 ps
     - 3 pins, 65.5 ps (counters_open)
   * - port skew
     - 62.5 ps at SS (limit 50)
     - met
   * - mutants
     - 24 of 30 (tool row)
     - 24 of 30 (tool row)

The 121 setup misses fall in four groups: the SRAM write data of contexts
2, 3 and 0 (57 endpoints; each SRAM's clock leads its region by 55 to 68
ps at the tree step, and every ps of that lead is lost to setup on its
inputs), the key broadcast into ``rsp_key`` (29; its drivers run at up to
0.477 ns of slew on the routed wires, and the worst path crosses from the
key store region, clocked at 518 ps, into context region 0's register
subtree, at 456 ps), the top's leaf gate enables (14) and the wait
registers of context 3 (15). Global route read the same netlist at +0.98
ps after its repair: the routed wires of the long nets in the strip above
the partitions came out slower than their global-route estimate, which is
also why the slew repair after the hold buffers, on global-route
parasitics, left 214 pins over the limit. A slew and setup repair in the
ECO on the routed wires is the next step.

Hold is met at every corner and mode, where T9 missed it at all three: the
regions now stand within 100 ps of the partitions, and the global-route
stage's hold repair had 850 endpoints to mend (T9: 1,567).

Own checks
----------

``make -k -j2 trunk-report flat-timing targets-top scan-shift-top-final``
(the partition's own checks in runs/port_route_r5.rst):

- trunk report: one target missed, the top's 282 leaf gate enables at
  -9.9 ps of setup (T9: -18.2). Met: core_clk to the partition pins 220.7,
  214.3, 206.8 and 209.2 ps (target 250; T9 201.5 to 263.9), block-wide
  skew 79.8 ps slow and 85.2 ps fast (target 100; T9 236.5 and 193.5),
  skew within a partition 49.7 ps, partition pin to register 307.4 ps,
  mac_clk 250.7 ps with 19.4 ps of skew, the regional and partition gate
  enables, 99.2% of core_clk sinks behind a regional gate.
- flat timing: func slow setup -45.9 ps on 121 endpoints, as sign-off;
  func slow hold +25.0 ps, func fast hold +1.8 ps, shift at both corners
  pass.
- target script: TARGETS PASS (SLVT 4.2%, die 1.20 wide for its height,
  channels 7.99 to 8.04 um, no signal net above M7).
- scan shift through all 25 chains of the final database: SCAN-SHIFT PASS.
