R1: fpe_port routed to GDS and through a full sign-off run
=========================================================

The placed partition of run P3 (flow of commit cdae1e8) was taken through
the clock tree, repair, global and detailed route, fill, the final report
and GDS, on 8 threads, and then through ``signoff run
signoff/fpe_port.toml`` with every check.

Route
-----

Detailed route took 8,035 s and ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

The stock step then repairs antennas. The kit has no antenna rules, but
the check stood for over 45 minutes in one thread on one net::

   Thread 7 ... in ant::findNodesWithIntersection(...)

That net was ``scan_en``, with 10,641 pins: function mode holds it by case
analysis, so neither ``buffer_ports`` nor ``repair_design`` buffered it.
The routed database was written from the running router (``OpenRoad::
writeDb`` called from a debugger), checked (60,452 signal nets with wires,
none without), and the run went on with fill, the final report and GDS.
The flow now builds trees on ``scan_en`` and the clock gates' test enable
(``flow/scripts/test_trees.tcl``: 546 BUFx4 in 3 levels on this
partition) and skips the post-route antenna pass.

Sign-off (run on this database)
-------------------------------

::

   PASS  size, bench (13/13), coverage, mutants; and, but for their pending rows,
         placement, macros, grid, equiv, parasitics, corners, lvs, drc, routing,
         antenna (the kit has no rules), exceptions, clocks, constrained, sdc
   OPEN  structure    req_length[1:0] constant (listed since, by design)
   OPEN  crossings    synchronisers named as synthesis names them (listed since; passes)
   OPEN  electrical   scan_en slew 524-579 ns at 11,094 pins; scan_out[0..3] without port buffer
   OPEN  slack        setup -40.2 ps (27 endpoints, key schedule S-box inputs) and req_valid
                      -8.4 ps at SS; hold -13.5 ps at FF (292 endpoints, rsp_key to frame_data_key)
   OPEN  gatesim      the final netlist fails every run; the synthesized one passes
   OPEN  rtl          144 FIFO word registers differ, 72 without partner
   OPEN  power, ir    the workload fails on the final netlist

The final netlist fails the bench in gate simulation (``word 1: expected
0829000801000001, seen 0140000100010204``: words of a frame are lost),
while ``equiv`` proves it equal to the synthesized netlist, which passes.
The cause was not found in this pass. A try with a clock-to-output delay on
the scan flops ran past 20 minutes and was stopped.

Project checks on this database
-------------------------------

``tests/trunk_report.tcl`` at the partition level::

   slow  core_clk 263.6-313.6 ps (skew 50.0), mac_clk 197.5-233.4 ps (skew 35.9)
         gate enables: setup -76.8 ps, hold +92.1 ps, 452 gates, none untimed
   fast  core_clk 166.3-203.1 ps (skew 36.8), mac_clk 120.2-151.5 ps (skew 31.3)
         gate enables: setup +15.6 ps, hold +47.4 ps

The failing enable is the response registers' gate (347 registers enabled
by the ``rsp_valid`` pin), as in G1; run R2 takes those registers off
clock gating and gives the response a 500 ps budget.

``tests/targets.tcl``::

   logic cells, area over free core (%), final    62.5  (52 at start)
   logic cells (no taps, fill or decaps)          60526
   SLVT share of cells (%)                          4.5  <= 35   met
   signal nets routed above M6 (of 60452)             0  0       met
   TARGETS PASS
