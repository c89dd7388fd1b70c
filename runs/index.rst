Runs
====

Each row is a run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty,
hold at the fast corner, both before timing repair unless the stage says
otherwise. Area is standard-cell area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - core_clk WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - fpe_port
     - global placement
     - -207.4
     - -89,132.7
     - -8.2
     - not run
     - not run
     - 8,500.0
     - `port_place_1`_
   * - P2
     - fpe_port
     - detailed placement
     - +14.0
     - 0
     - -8.8
     - not run
     - not run
     - 7,973.2
     - `port_place_2`_
   * - C1
     - fpe_port
     - clock tree, stopped in hold repair
     - not read
     - not read
     - -296 before repair
     - not run
     - not run
     - not written
     - `port_cts_1`_
   * - G1
     - fpe_port
     - clock tree, repair, global route
     - -85.7 after repair
     - -1,256
     - -9.3 after repair
     - 0
     - not run
     - 9,870
     - `port_route_1`_
   * - T1
     - fpe_top
     - global placement
     - -119.3
     - -267.2
     - not read
     - not run
     - not run
     - 5,909
     - `top_place_1`_
   * - T2
     - fpe_top
     - global placement, partition of aspect 2.4
     - -11.7
     - -13.3
     - not read
     - not run
     - not run
     - not read
     - `top_place_1`_
   * - P3
     - fpe_port
     - detailed placement, aspect 2.4
     - -41.8
     - -41.8
     - -9.3
     - not run
     - not run
     - 7,970.8
     - `place_3`_
   * - T3
     - fpe_top
     - global placement
     - +41.7
     - 0
     - not read
     - not run
     - not run
     - 5,882.6
     - `place_3`_
   * - B1
     - fpe_top
     - RTL bench, 16 of 16 items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_1`_
   * - T4
     - fpe_top
     - clock tree; global route stopped, not converging
     - +2.5 after repair (tree step)
     - 0
     - met, 6,720 buffers
     - 10,852 edges at iteration 15 of 30
     - not run
     - not read
     - `top_route_t5`_
   * - F1
     - fpe_top
     - placement and global route, new SRAM row
     - not read
     - not read
     - not read
     - 127 edges (19,925 on the old row)
     - not run
     - not read
     - `top_floorplan_f1`_
   * - R1
     - fpe_port
     - GDS and full sign-off run
     - -40.2 (routed, sign-off)
     - -332.4 (27 endpoints)
     - -13.5 (292 endpoints)
     - 0
     - 0 (detailed route); deck passes on 36 windows
     - 9,758
     - `port_route_r1`_
   * - T5
     - fpe_top
     - clock tree and global route; stopped in the post-repair incremental route (GRT-0232)
     - +0.9 after repair (tree step)
     - 0
     - met, 3,538 buffers
     - 31 edges
     - not run
     - not read
     - `top_route_t5`_
   * - R2
     - fpe_port
     - GDS and full sign-off run (OPEN)
     - +0.2 (routed, sign-off)
     - 0
     - -1.2 (1 endpoint)
     - 0
     - 0 (detailed route and deck)
     - 9,438
     - `port_route_r2`_

   * - G2
     - fpe_port
     - gate simulation of R2's final netlist after the bench fix: 18 of 19 items (the last was the pending row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `gatesim_g2`_
   * - T6
     - fpe_top
     - global route (no overflow, 313 s); detailed route stopped on SRAM pin access (DRT-0255)
     - -210.4 at global route before repair; -23.0 after the stage's setup repair
     - -5,283 before repair
     - -19.1 before repair; the stock hold repair cycled
     - 0
     - not run
     - not read
     - `top_route_t6`_

   * - R3
     - fpe_port
     - GDS and full sign-off; variant pre (before the ECO): DRC, LVS, routing, IR, gatesim, equiv pass
     - +10.1 (pre, sign-off); +3.2 on the ECO database
     - 0
     - -8.1 SS, -5.9 FF, one endpoint each (pre); +4.5 on the ECO database
     - 0
     - 0 (pre); the ECO database lost its patches
     - 9,493
     - `port_route_r3`_
   * - T7
     - fpe_top
     - GDS and full sign-off, on R3 pre
     - -56.8 (sign-off, 215 endpoints)
     - -4,167
     - -4.9 FF (2 endpoints); shift -516 at scan inputs
     - 0
     - 0 (deck and router)
     - 6,679
     - `top_route_t7`_
   * - R4
     - fpe_port
     - GDS and full sign-off (OPEN: electrical)
     - +1.6 (sign-off)
     - 0
     - +0.4 FF, +29.0 SS
     - 0
     - 0 (deck and router)
     - 9,380
     - `port_route_r4`_
   * - T8
     - fpe_top
     - global route, on R3 pre; own trunk
     - +3.9 (global route)
     - 0
     - none below 0 ps left by hold_fix
     - 0
     - not run
     - not read
     - `top_trunk_t8`_
   * - T9
     - fpe_top
     - GDS and full sign-off, on R4; own trunk
     - -37.3 (sign-off, 25 endpoints)
     - -288.3
     - -17.7 FF (13 endpoints); shift as function mode
     - 0
     - 0 (deck and router)
     - 7,121
     - `top_route_t9`_
   * - R5
     - fpe_port
     - GDS and full sign-off: PASS
     - +0.45 (sign-off)
     - 0
     - +3.6 FF, +36.4 SS
     - 0
     - 0 (deck and router)
     - 9,381
     - `port_route_r5`_
   * - T10
     - fpe_top
     - GDS and full sign-off, on R5; trunk and balance reworked
     - -45.9 (sign-off, 121 endpoints)
     - -1,306
     - met at every corner (flat: +1.8 FF)
     - 0
     - 0 (deck and router)
     - 6,974
     - `top_route_t10`_
   * - T11
     - fpe_top
     - GDS and full sign-off, on R5; T10's global route, detailed route with the top's setup, slew and clock-slew ECO (two rounds)
     - +8.1 (sign-off)
     - 0
     - met at every corner (flat: +1.7 FF)
     - 0
     - 0 (deck and router)
     - 7,001
     - `top_route_t11`_
   * - T12
     - fpe_top
     - GDS and full sign-off, on R5, from synthesis; ring input hold counted from 230 ps ahead of the mean arrival; not adopted (trunk skew 100.1 ps, flat hold -0.2 ps)
     - +6.8 (sign-off)
     - 0
     - met at every corner (flat: -0.2 FF)
     - 0
     - 0 (deck and router)
     - 7,020
     - `top_route_t12`_
   * - T13
     - fpe_top
     - GDS and full sign-off, on R5, from T12's tree; hold repair kept off the clock tree, partition outputs derated early while hold is repaired; the top of record until T14
     - +4.2 (sign-off)
     - 0
     - met at every corner (flat: +7.5 FF)
     - 0
     - 0 (deck and router)
     - 7,029
     - `top_route_t13`_
   * - B2
     - both
     - RTL bench, 11 runs; mutant survivors of two draws at each level; straddle rate 10.191 of 10.464 Gb/s (pending)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_2`_
   * - B3
     - both
     - RTL: two tweak bases for each descriptor slot; bench, straddle rate 10.469 of 10.464 Gb/s, mutants on the new RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_3`_
   * - R6
     - fpe_port
     - GDS and full sign-off, on B3's RTL, from synthesis: OPEN, mutants only (tool row); setup ECO in the route stage and a threshold swap step
     - +11.1 (sign-off)
     - 0
     - +1.5 FF, +32.6 SS
     - 0
     - 0 (deck and router)
     - 9,590
     - `port_route_r6`_
   * - T14
     - fpe_top
     - GDS and full sign-off, on R6's views, from synthesis: OPEN, mutants (tool row) and levels (the partition's own OPEN verdict); one ECO round, then a threshold-voltage swap on the routed database; the top of record until T15
     - +5.4 (sign-off)
     - 0
     - met at every corner (flat: +8.1 FF)
     - 0
     - 0 (deck and router)
     - 6,953
     - `top_route_t14`_
   * - R7
     - fpe_port
     - R6 from its global route on the mended path walk (flow/scripts/data_path.tcl): the same DEF, netlist, LEF and parasitics; sign-off OPEN, mutants only (tool row); the partition of record until R8
     - +11.1 (sign-off)
     - 0
     - +1.5 FF, +32.6 SS
     - 0
     - 0 (deck and router)
     - 9,590
     - `port_route_r7`_
   * - T15
     - fpe_top
     - GDS and sign-off, on R7's views, from synthesis with the mended path walk: OPEN, mutants (tool row) and levels (the partition's own OPEN verdict); the top of record until T16
     - +6.7 (sign-off)
     - 0
     - met at every corner (flat: +5.7 FF)
     - 0
     - 0 (deck and router)
     - 6,984
     - `top_route_t15`_
   * - R8
     - fpe_port
     - R7 from its global route on the mended buffer count of flow/scripts/hold_fix.tcl: the same databases, DEF, netlist and LEF; sign-off OPEN, mutants only (tool row); the partition of record
     - +11.1 (sign-off)
     - 0
     - +1.5 FF, +32.6 SS
     - 0
     - 0 (deck and router)
     - 9,590
     - `port_route_r8`_
   * - T16
     - fpe_top
     - GDS and sign-off, on R8's views, from the floorplan with the mended buffer count: global route leaves no hold endpoint below 0; OPEN, mutants (tool row) and levels (the partition's own OPEN verdict); the top of record
     - +7.6 (sign-off)
     - 0
     - met at every corner (flat: +9.0 FF)
     - 0
     - 0 (deck and router)
     - 6,992
     - `top_route_t16`_
   * - R9
     - fpe_port
     - from synthesis on the mended RTL (CRC byte order, update spacing): stopped in the route stage's ECO, round 2, by the end of the session
     - -0.6 (ECO round 1, extracted)
     - -0.6
     - -0.6
     - 0
     - not run
     - not measured
     - `port_route_r9`_
   * - R10
     - fpe_port
     - R9 again, alone: the same figures to the ECO's second round, whose setup repair removed two hold buffers (hold -20.7 ps); stopped in round 3 by the end of the session
     - +4.0 (ECO round 2, extracted)
     - 0.0
     - -20.7
     - 0
     - not run
     - not measured
     - `port_route_r10`_
   * - X6
     - fpe_top
     - tree stage twice on views from a tree on R9's placed partition: SRAM clock pins against the block-wide skew; the first stopped at its hold repair (RSZ-0060), the second after the balance
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - `top_sram_x6`_
   * - X7
     - fpe_top
     - tree stage on views from R11's tree stage: registers 465.9 to 585.1 ps on the trial route; its hold repair stopped (RSZ-0060, -254.6 ps, views without the partition's insertion delay)
     - not run
     - not run
     - -254.6 (repair stopped)
     - not run
     - not run
     - not measured
     - `top_tree_x7`_
   * - R11
     - fpe_port
     - from synthesis on the RTL with every mend (commit 1595738), at 12 threads; the route stage's ECO left cfg_enable into enable_request at -0.5 ps hold, which the swap step closed with the register at SLVT (commit effff70); sign-off OPEN, mutants only (tool row); the partition of record
     - +10.2 (sign-off)
     - 0
     - +1.2 FF, +25.1 SS
     - 0
     - 0 (deck and router)
     - 9,568
     - `port_route_r11`_
   * - X8
     - fpe_top
     - tree stage and global route from T17's placement with a changed balance (leaf groups, a second pass on the incremental trial route; not kept): the trial route read 93.7 ps over every sink, the global route's own route the key store's branch up to 553.5 ps as in T17
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - `top_tree_x8`_
   * - T17
     - fpe_top
     - from synthesis on R11's views at 10 threads; first sign-off FAIL (crossings list, hold -3.4 ps on scan_in[24], port skew 51.8 ps) and block-wide skew 115.2 ps; the swap stage again with the SDC read on the routed wires and clock-cell threshold swaps: sign-off OPEN (mutants tool row, levels), block-wide skew 91.9 ps slow; the top of record
     - +3.8 (sign-off)
     - 0
     - +4.0 FF, +36.8 SS
     - 0
     - 0 (deck and router)
     - 7,223
     - `top_route_t17`_
   * - B4
     - both
     - bench: ring reads behind a cut read to this node (42 cases), which catch a ``receive_issued`` flag held clear in ``fpe_ring_node``; bench, coverage and mutants at both levels (scores and survivors unchanged), gate-mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_4`_

.. _port_place_1: port_place_1.rst
.. _port_place_2: port_place_2.rst
.. _port_cts_1: port_cts_1.rst
.. _port_route_1: port_route_1.rst
.. _top_place_1: top_place_1.rst
.. _place_3: place_3.rst
.. _bench_1: bench_1.rst
.. _top_route_t5: top_route_t5.rst
.. _top_floorplan_f1: top_floorplan_f1.rst
.. _port_route_r1: port_route_r1.rst
.. _port_route_r2: port_route_r2.rst
.. _top_route_t6: top_route_t6.rst
.. _gatesim_g2: gatesim_g2.rst
.. _port_route_r3: port_route_r3.rst
.. _top_route_t7: top_route_t7.rst
.. _port_route_r4: port_route_r4.rst
.. _top_trunk_t8: top_trunk_t8.rst
.. _top_route_t9: top_route_t9.rst
.. _port_route_r5: port_route_r5.rst
.. _top_route_t10: top_route_t10.rst
.. _top_route_t11: top_route_t11.rst
.. _top_route_t12: top_route_t12.rst
.. _top_route_t13: top_route_t13.rst
.. _top_route_t14: top_route_t14.rst
.. _port_route_r7: port_route_r7.rst
.. _top_route_t15: top_route_t15.rst
.. _bench_2: bench_2.rst
.. _bench_3: bench_3.rst
.. _port_route_r6: port_route_r6.rst
.. _port_route_r8: port_route_r8.rst
.. _top_route_t16: top_route_t16.rst
.. _port_route_r9: port_route_r9.rst
.. _top_sram_x6: top_sram_x6.rst
.. _port_route_r10: port_route_r10.rst
.. _top_tree_x7: top_tree_x7.rst
.. _port_route_r11: port_route_r11.rst
.. _top_tree_x8: top_tree_x8.rst
.. _top_route_t17: top_route_t17.rst
.. _bench_4: bench_4.rst
