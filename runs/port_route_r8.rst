R8: the partition's route stage on the mended buffer count
==========================================================

R8 is the partition of record. It is R7's design (and so R6's) from R6's
clock tree, with the route stage, the threshold swap, fill, the final
report, GDS and the timing views run again after one change to
flow/scripts/hold_fix.tcl: the script now takes the buffer that
``insert_buffer`` returns (nothing where the top's guard refused it)
instead of looking the buffer up by the name that it asked for, which
never matched, since ``insert_buffer`` adds a number to that name
(runs/top_route_t15.rst, "Global route"). hold_fix.tcl is an input of the
partition's route stage, so ``make port-final top-views`` at 12 threads
restarted the partition at its global route. It took 190.6 minutes: global route 6.5 min, the route stage with its three
ECO rounds 175.0 min, fill, swap, final report and GDS about 5 min, the
three views about 3 min.

Why R8 had to repeat R7
-----------------------

The changed lines act only after ``insert_buffer`` has placed a buffer.
The partition's ECO places none from hold_fix: in R7 each round's count
of added cells equals the stock repair's (round 1: ``RSZ-0032 Inserted 1
hold buffers`` and ``1 cells added``; rounds 2 and 3: none), and the one
endpoint that hold_fix met, ``enable_core`` behind the input
``cfg_enable``, has no pin with the setup slack that a buffer needs. The
partition has no guard, so a call would have placed a buffer. R8 was
therefore expected to repeat R7, and was run to show it.

What R8 gave
------------

The logs of global route, the route stage, the swap and the final report
match R7's line for line, run times and paths aside::

   eco round 1: 4 endpoints short of setup, 2 with hold slack under 10 ps
   hold fix: 1 endpoints under 10 ps, 0 buffers, 1 cells to a slower threshold, 0 left below 0 ps
   eco round 1: 1 cells added, 2 resized or moved, 7 nets to route again
   eco round 2: 0 cells added, 1 resized or moved, 3 nets to route again
   eco round 3: 0 endpoints short of setup, 1 with hold slack under 10 ps
   swap after: setup 10.2 ps, tns 0.0 ps, hold 2.1 ps, 0 cells swapped

The outputs, compared with R7's (``cmp``):

- 5_route.odb, 6_final.odb, 6_final.def, 6_final.v and fpe_port.lef:
  identical.
- 6_final.spef: identical but for the header's date.
- 6_final.gds: the same size (76,617,280 bytes); 1,280 bytes differ, in
  the library's and structures' dates (8,533,853 records, equal when
  the dates of BGNLIB and BGNSTR are set aside).
- The Liberty views: the same lines as R7's, in each corner.

Sign-off
--------

``make signoff-port targets-port scan-shift-port-final
'SIGNOFF_PORT_ARGS=--record -j 3'`` on R8 (55.4 minutes, beside the top's
route stage)::

   SIGNOFF OPEN fpe_port (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 3245 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Every figure of report.json equals R7's (run times, the bench's
simulation time, paths and the GDS digest aside), and ``--record`` left
runs/signoff.csv unchanged:

- setup, func: SS +11.1 ps, TT +60.3 ps, FF +84.7 ps (cfg_enable to
  enable_core); shift SS +734.1 ps.
- hold: FF +1.5 ps, SS +32.6 ps, TT +12.2 ps.
- DRC 0 (router and deck), LVS by trace, IR drop 0.458% (VDD), power
  18.53 mW at TT on the workload.
- The mutant check: the same draw and survivors as R6 and R7 (4, 11, 14,
  20 and 25), 25 of 30 against the bar of 26, open under its tool row.
  Tried once more alone on R7's database before R8 (``--only mutants``,
  four cores, 391 s): the same.

Own checks in the same make run: TARGETS PASS and SCAN-SHIFT PASS, with
R7's figures (utilization 60.9% final, 57,924 placed cells, SLVT 4.6%;
5 chains, 10,873 flops).
