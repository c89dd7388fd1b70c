R7: the partition's route stage on the mended path walk
=======================================================

R7 is the partition of record. It is R6's design from R6's clock tree,
with the route stage, the threshold swap, fill, the final report, GDS and
the timing views run again on the mended path walk: flow/scripts/hold_fix.tcl,
flow/scripts/vt_swap.tcl and flow/scripts/swap_eco.tcl now read a path's
data pins through one procedure, flow/scripts/data_path.tcl, which takes
the pins endpoint first and stops at the launching register's clock pin
(runs/top_route_t14.rst, "The path walk of the shared scripts"). The
change is in the route and swap stages' inputs, so ``make port-final
top-views`` at 12 threads restarted the partition at its global route
stage, which reads the same file list. It took 201.6 minutes: global route
6.6 min, the route stage with its three ECO rounds 187.3 min, fill,
swap, final report and GDS about 4 min, the three views about 3 min.

Why R7 had to repeat R6
-----------------------

R6's hold repairs met only one path through the walk: the input
``cfg_enable`` into ``enable_core``, which starts at a port and so holds no
clock pin; the mended walk gives it the same pins. R6's threshold swap had
nothing to do. The second change to hold_fix.tcl (a buffer is counted only
where it is found by the name that it was asked for, and a refused buffer
falls through to a slower cell) acts only after a buffer is inserted, and
the partition's ECO inserts none on that path: no pin of it has the setup
slack that a buffer needs.

What R7 gave
------------

The logs of every stage match R6's line for line, run times and paths
aside::

   eco round 1: 4 endpoints short of setup, 2 with hold slack under 10 ps
   hold fix: 1 endpoints under 10 ps, 0 buffers, 1 cells to a slower threshold, 0 left below 0 ps
   eco round 2: 0 cells added, 1 resized or moved, 3 nets to route again
   eco round 3: 0 cells added, 0 resized or moved, 0 nets to route again
   swap before: setup 10.2 ps, tns 0.0 ps, hold 2.1 ps
   swap after: setup 10.2 ps, tns 0.0 ps, hold 2.1 ps, 0 cells swapped

The outputs, compared with R6's (``cmp``):

- 6_final.def, 6_final.v and fpe_port.lef: identical.
- 6_final.spef: identical but for the header's date.
- 6_final.gds: the same size (76,617,280 bytes); 960 bytes differ, all in
  the structures' time stamps.
- The Liberty views: the same lines. In each corner's view the two setup
  groups of the reset inputs ``core_rst_n`` and ``mac_rst_n`` (one against
  core_clk, one against mac_clk) come in the other order.

Sign-off
--------

``make signoff-port targets-port scan-shift-port-final
'SIGNOFF_PORT_ARGS=--record -j 3'`` on R7 (49.5 minutes, beside the top's
route stage)::

   SIGNOFF OPEN fpe_port (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 2906 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Every figure of report.json equals R6's, and ``--record`` left
runs/signoff.csv unchanged (the record check is not applicable in a run
that records):

- setup, func: SS +11.1 ps, TT +60.3 ps, FF +84.7 ps (cfg_enable to
  enable_core); shift SS +734.1 ps.
- hold: FF +1.5 ps, SS +32.6 ps, TT +12.2 ps.
- DRC 0 (router and deck), LVS by trace, IR drop 0.458% (VDD), power
  18.53 mW at TT on the workload, clock slew 40.4 ps, port skew 20.2 ps.
- 57,924 placed cells, cell area 9,590.0 um2, 330,500 um of wire.
- The mutant check: the same draw and survivors as R6 (4, 11, 14, 20 and
  25), 25 of 30 against the bar of 26, open under its tool row.

Own checks
----------

In the same make run:

- ``make targets-port``: TARGETS PASS (utilization 60.9% final as the plan
  defines it, 57,924 logic cells, SLVT 4.6%, no signal net above M6).
- ``make scan-shift-port-final``: SCAN-SHIFT PASS, 5 chains, 10,873 flops,
  32,624 bits.

The trunk report and flat timing read both levels and ran with the top
(runs/top_route_t15.rst).
