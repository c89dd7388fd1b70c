T15: the top on R7's views, with the mended path walk
=====================================================

T15 is the top of record. It is built on the partition R7 (R6's design,
runs/port_route_r7.rst) with the shared scripts reading a path's data
pins through flow/scripts/data_path.tcl: endpoint first, ending at the
launching register's clock pin. ``make top-final`` ran at the default 12
threads.

How it was run
--------------

Synthesis, floorplan, placement, clock tree and global route ran in a
build folder of their own while R7's route stage ran, on views written
again from R6's final database (``make top-grt`` there, with R7's final
stamp taken as made). Those views equal the views that T14 read byte for
byte. R7's views, written when R7 ended, hold the same lines; only the
order of the two setup groups of ``core_rst_n`` and of ``mac_rst_n`` in
each corner differs (runs/port_route_r7.rst). The stage outputs were then
copied into the build folder of R7 with their stamps, whose names are the
same content hashes, and ``make top-final`` went on there from detailed
route on R7's views. As a check, the same stages were then run once more in a third folder
from synthesis on R7's views (``make top-grt``, 12 threads, 50 minutes):
the floorplan, placement, clock tree and global route logs equal T15's
line for line (run times and paths aside). Their databases were not
compared beyond the logs.

Synthesis through the clock tree repeat T14's logs line for line (run
times and paths aside), and synthesis gives the same netlist: the path
walk is first read at global route.

Global route
------------

The first global route on the mended walk met the same 636 endpoints
under 15 ps as T14's and this time mended most of them, with no refusal
by the guard on a clock net::

   T14:  hold fix: 636 endpoints under 15 ps, 1336 buffers, 0 cells to a slower threshold, 117 left below 0 ps
         hold guard: 8356 changes on clock nets refused           (4 buffers were placed)
   T15:  hold fix: 636 endpoints under 15 ps, 0 buffers, 27 cells to a slower threshold, 72 left below 0 ps
         hold guard: 0 changes on clock nets refused              (645 buffers were placed)
   setup after the stage's repair +0.81 ps (T14 +0.81 ps), no overflow

The 72 left are u_ctx0.request_* and their like, -13.4 ps at worst with
the partitions' 0.89 early derate, each with 100 to 240 ps of setup slack.
They are left because of a second fault, in the change that was to count
only the buffers that were placed. ``insert_buffer`` takes
``-buffer_name`` as a stem and adds a number to it (grt_hold_0 becomes
grt_hold_014739), and hold_fix looks its buffer up by the name that it
asked for. It never finds it: it counts no buffer, and instead of going on
to the endpoint's next round it tries a slower cell and, finding none,
leaves the endpoint after one buffer. A trial of the same stage on the
walk alone, before that change (session log, not a run of record), had
placed 882 buffers and left none below 0 ps.

The fault is in flow/scripts/hold_fix.tcl, which the partition's route
stage reads too, so mending it restarts the partition at its route stage
(3 h 7 min in R7). It was left as it ran, and is listed below. A trial of
a mend in the top's guard alone, giving the buffer the name asked for
once it was inserted, stopped the stage: the incremental global route
keeps the instance by its first name (``[ERROR DRT-0297] inst
grt_hold_48815227 not found in db``). In the partition the fault has no
effect: its ECO inserts no buffer (R7, as R6).

Detailed route and ECO
----------------------

The route stage took 51.0 minutes at 12 threads (T14: 46.3), the swap
1.7 minutes, fill, final report and GDS about 5 minutes::

   detailed route: 20,481 violations after the first pass, 0 after the seventh (T14: 20,468, 0 at the end)
   eco before (flow's extraction): setup -40.2 ps (TNS -799.4 ps), hold +1.5 ps, 153 pins over the slew limit
                                   (T14: -40.9 ps, TNS -620.3 ps, hold -13.8 ps, 151 pins)
   round 1: repair_design 128 buffers in 113 nets, 103 resized; repair_timing 310 setup endpoints;
            stock hold repair 114 endpoints under 10 ps, 128 buffers (T14: 255 endpoints, 365 buffers);
            hold_fix none left under 10 ps; 285 cells added, 128 resized, 794 nets routed again
            (T14: 497, 128, 1,197); 7,479 violations, 0 after the fifth pass
   after round 1 (extracted): setup -13.7 ps (TNS -15.5 ps), hold +8.4 ps, 5 pins over the slew limit
   swap: 5 INVx1 RVT drivers to LVT (slew 326.2-340.1 ps to 267.4-277.7 ps), 5 cells on setup paths to LVT
         (the tweak SRAM's address and enable, rsp_key[558])
   swap after: setup +6.7 ps, TNS 0, hold +8.4 ps, no pin over the slew limit, 10 cells swapped

The global route's hold repair now carries most of the hold work: the
routed design entered the ECO with hold at +1.5 ps where T14's read
-13.8 ps, and the ECO's stock repair placed 128 buffers where T14's placed
365.

Sign-off
--------

``make signoff-top SIGNOFF_TOP_ARGS=--record`` on T15 (27.4 minutes,
after R7's sign-off in the same build folder)::

   SIGNOFF OPEN fpe_top (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 986 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

- setup: func SS +6.7 ps (T14 +5.4), TT +240.2 ps, FF +356.1 ps; shift
  SS +3,798.0 ps.
- hold: FF +8.4 ps (T14 +8.1), SS +32.0 ps, TT +19.8 ps.
- electrical: no pin over its limit; worst slew 0.3179 ns at SS
  (``_33102_/Y``, limit 0.32). Clock slew 43.5 ps at TT (limit 60).
- DRC 0 markers (258 rules), router 0; LVS by trace passes; IR drop
  0.779% (VDD), 0.834% (VSS) against 1.5%; power 135.3 mW at TT on the
  workload.
- The mutant check: the same 24 of 30 and survivors as T14 (tool row);
  levels reads R7's OPEN verdict.

runs/signoff.csv now holds T15's figures: setup 0.00672 ns, hold 0.008414
ns, cell area 6,984.0 um2, power 135.334 mW, wire 676,850 um; the die
(108,562 um2) is unchanged.

Own checks
----------

Run in the same build folder on T15 and R7 with the commands of
signoff.mk (``make -k trunk-report flat-timing targets-top
scan-shift-top-final picture-final``, 15.6 minutes), all passed:

- trunk report: TRUNK PASS. core_clk to the partition pins 209.0, 208.6,
  207.3 and 208.9 ps (budget 250); pin to register 321.7 ps at most, skew
  56.9 ps within a partition; block-wide skew 95.2 ps slow (T14 90.7),
  68.4 ps fast (target 100); the top's registers 461.2 to 556.4 ps slow;
  mac_clk 253.3 ps, skew 38.7 ps; gate enables met (partition +15.2 ps,
  regional +330.1 ps, the top's 282 leaf gates +8.7 ps setup at the slow
  corner, T14 +16.3); no hold-repair buffer on a clock net at either
  level; 99.3% of core_clk sinks behind a regional gate. The SRAM clocks
  lead their top registers by 66.8 to 106.9 ps slow and 46.2 to 60.5 ps
  fast.
- flat timing: func slow setup +6.7 ps, hold +21.7 ps; func fast hold
  +5.7 ps (T14 +8.1), setup +356.1 ps; shift slow hold +22.8 ps, fast
  +5.7 ps.
- target script: TARGETS PASS (SLVT 4.3%, 44,267 logic cells, utilization
  54.7% final, aspect 1.20, channels 7.99 um, no signal above M7).
- scan shift: SCAN-SHIFT PASS, 25 chains, 26,734 bits.
- ``make gate-mutants`` and ``make straddle-rate`` (RTL only, run on the
  same commit in another folder): GATE-MUTANTS PASS, 11 bench runs,
  1,219,838 compares; STRADDLE-RATE PASS, 10.469 of 10.464 Gb/s.

``make signoff`` was not run whole on T15; its parts above were run one
by one, R7's beside the top's route stage.

Left as it is
-------------

- hold_fix's buffer count (above): the global route stage gives each hold
  endpoint one buffer and leaves the rest to the route stage's stock
  repair. The mend is to take the instance that ``insert_buffer`` returns
  (empty where the guard refused) instead of looking the name up.
- Block-wide skew at the slow corner rose to 95.2 ps (T14 90.7) against
  the 100 ps target, and the leaf gates' enable setup fell to +8.7 ps: the
  tree is T14's, and the clock wires were routed again around the new hold
  buffers.
- Flat hold at the fast corner is +5.7 ps, 2.7 ps under the top's own
  +8.4 ps: the partition's view holds one arc per output.
- The SRAM clocks still lead their top registers by more than the plan's
  about 50 ps at the slow corner; timing into and out of the SRAMs is met.
