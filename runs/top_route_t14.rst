T14: the top on R6's views, one ECO round and a threshold-voltage swap on the routed database
============================================================================================

T14 is the top of record. It is the top built on the partition R6 (the RTL
with two tweak bases for each descriptor slot, runs/bench_3.rst), from the
views of R6's routed database through synthesis, floorplan, placement, the
clock tree with the regions balanced to 293 ps (the middle of R6's
partition latencies), global route, detailed route with one ECO round in
the router's session, a threshold-voltage swap on the routed database,
fill and GDS, at 12 threads (``make top-final TOP_THREADS=12``). Its
sign-off: SIGNOFF OPEN, 27 passed, open: the mutant check (its tool row)
and the levels check, which reads the partition's own OPEN verdict (the
partition's mutant tool row). Every own check passes.

Flow
----

Stage times at 12 threads: global route 7.8 min, the route stage 46.3 min
(first detailed route 27.2 min, then the ECO round), the swap 1.7 min,
fill, final report and GDS about 5 min.

::

   floorplan: die 360.288 x 301.320 um = 108,562 um2 (goal at most 108,600), top utilization 51.7%
   clock tree: partition pins at 190.8 ps on average before routing, regions balanced to 483.8 ps
   global route: no overflow; the stage's repair_timing took setup from -54.1 to +0.8 ps;
     hold_fix 636 endpoints under 15 ps, 4 buffers placed, 8,356 changes on clock nets refused,
     117 endpoints left below 0 ps (u_ctx0.request_* worst, -25.2 ps with the 0.89 early derate)
   detailed route: 20,468 violations after the first pass, 5 after the fifth, 0 at the end
   eco before (flow's extraction): setup -40.9 ps (TNS -620.3 ps), hold -13.8 ps, 151 pins over the slew limit
   round 1: repair_design 212 slew violations (104 resized, 127 buffers); repair_timing 260 setup endpoints;
     stock hold repair 255 endpoints, 365 buffers; hold_fix none left under 10 ps;
     497 cells added, 128 resized, 1,197 nets routed again (9,018 violations, 0 after the fifth pass)
   after round 1 (extracted): setup -9.4 ps (TNS -12.9 ps), hold +8.1 ps, 7 pins over the slew limit
   swap: 7 INVx1 RVT drivers to LVT (slew 320.9-348.1 ps to 262.3-285.4 ps), 6 cells on setup paths to LVT
   swap after: setup +5.4 ps, TNS 0, hold +8.1 ps, no pin over the slew limit, 13 cells swapped

Causes and changes
------------------

The first try of T14 ran the top's ECO as T13 did, in up to three rounds.
Its second round stopped on the resizer's error::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ctx2.wait_length\[1\]\[7\]$_DFF_P_/QN'
   and net '_08136_' at grid (261345, 211185): found route to 1 pins, expected 2

after round 1 had left setup at -9.4 ps (u_keys' tweak SRAM address and
rsp_key[558]) and seven INVx1 RVT cells at the end of long nets over the
0.32 ns slew limit. The net is one that round 1 had routed again; the
incremental global route of round 2 holds no tree to both of its pins.
Every cell that round 1 leaves over a limit was a weak or slow cell on a
path with room, so the top now runs one round in the router's session and
hands what is left to a new stage on the routed database:

- flow/fpe_top/eco.tcl: one round (``::eco_rounds 1``).
- flow/scripts/swap_eco.tcl (new), ``make top-swap`` between the route
  stage and the final stage: the driver of each pin over its slew limit,
  then the cells of each setup path under 5 ps, go to a faster threshold
  voltage of the same footprint while hold stays at or above the ECO's
  margin (or its own worst figure), the setup total is no worse and no new
  slew miss appears. No wire changes; the wires keep the round's
  extraction. The slew list is parsed from ``report_check_types``, and a
  line that does not parse stops the stage.
- The route stage was run again with one round: its figures repeated those
  of the first try to the tenth of a picosecond (deterministic at 12
  threads), and the swap on it repeated its trial on the first try's
  database.

The path walk of the shared scripts
-----------------------------------

Reading the global route's hold misses showed why hold_fix did almost
nothing at the top. ``find_timing_paths ... path pins`` gives the pins of a
path from the endpoint back to its start. flow/scripts/hold_fix.tcl (since
run R6's commit) and flow/scripts/vt_swap.tcl start their lists again at
each clock pin as if the pins ran from the start, so for a path launched by
a register they keep the launching clock path above the last clock gate,
not the data path. On u_ctx0.request_tag[15] the list held the trunk and
spine buffers from core_clk to u_cg_port0's gate; at the top the guard of
flow/fpe_top/hold_guard.tcl refused every such buffer (8,356 refusals), so
hold was left to the route stage's stock repair, which mended all of it.
In R6 the walk ran only on paths from an input port, which have no clock
pin, and R6's clock nets carry only BUFx24 LVT and ICGx2 LVT cells, as the
tree builder left them (read on its final database); R6's swap step had
nothing to swap. flow/scripts/swap_eco.tcl reads the pins from the
endpoint and stops at the launching register's clock pin, and stops with
an error if a path neither begins nor ends at its endpoint. The two shared
scripts are left as R6 and T14 ran them: either change would restart the
partition at its route stage, and with it every stage of the top.

Sign-off
--------

``make signoff SIGNOFF_TOP_ARGS=--record`` on T14 (commit defa4ef, every
stage up to date)::

   SIGNOFF OPEN fpe_port (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN fpe_top (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  levels       0 of 1 items passed, 0 s
           fail fpe_port: build/signoff/fpe_port/report.json says OPEN [open: listed at the block's level]

- setup: func SS +5.4 ps (u_ctx2.entry_kind[0] to u_ctx3.wait_lba[0][61]),
  TT +239.0 ps, FF +352.3 ps; shift at least +3,800.8 ps.
- hold: FF +8.1 ps (u_ctx0.rsp_valid to u_ctx0.rsp_last, scan input), SS
  +32.6 ps, TT +18.2 ps; the ring outputs' hold +42.5 ps at FF.
- electrical: no pin over its limit; worst slew 0.3185 ns at SS (limit
  0.32). Clock slew 46.0 ps at TT (limit 60).
- DRC: 258 rules, no marker; LVS by trace passes; IR drop 0.780% (VDD),
  0.854% (VSS) against 1.5%; power 135.3 mW at TT on the workload.
- The mutant check: the same 24 of 30 as on T13 (tool row).

The figures written to runs/signoff.csv: setup 0.005439 ns, hold 0.008113
ns, cell area 6,953.0 um2, power 135.34 mW, wire 676,508 um, die 108,562
um2.

Own checks
----------

All passed in the same ``make signoff``, which took 2,964 s and ended
with status 1 because neither level is SIGNOFF PASS:

- trunk report: TRUNK PASS. core_clk to the partition pins 208.7, 207.9,
  207.8 and 209.8 ps (budget 250); partition pin to register 321.7 ps at
  most, skew 56.9 ps within a partition; block-wide skew 90.7 ps slow,
  72.2 ps fast (target 100); the top's registers 462.1 to 552.8 ps slow;
  mac_clk 253.3 ps, skew 38.7 ps; gate enables met (partition +15.2 ps,
  regional +373.0 ps, the top's 282 leaf gates +16.3 ps setup at the slow
  corner); no hold-repair buffer on a clock net at either level; 99.3% of
  core_clk sinks behind a regional gate.
- flat timing: func slow setup +5.4 ps, hold +19.5 ps; func fast hold +8.1
  ps; shift slow hold +22.1 ps, fast +10.3 ps.
- target script: TARGETS PASS (SLVT 4.3%, 43,838 logic cells, utilization
  54.6% final, aspect 1.20, channels 7.99 um, no signal above M7).
- scan shift: SCAN-SHIFT PASS, 25 chains, 26,734 bits (and the
  partition's chains on R6's final database).
- gate mutants: GATE-MUTANTS PASS, 11 bench runs, 1,219,838 compares, no
  output of a held-open mutant differs, the control differs.
- straddle rate: STRADDLE-RATE PASS, 10.469 of 10.464 Gb/s.

Left as it is
-------------

- Block-wide skew rose from 74.1 ps (T13) to 90.7 ps at the slow corner:
  the top's registers now run from 462.1 to 552.8 ps around partitions
  balanced to 293 ps inside. It meets the 100 ps target.
- The SRAM clocks lead their top registers by 65.7 to 106.1 ps at the slow
  corner and 45.3 to 62.5 ps at the fast one, more than the plan's about
  50 ps (R8); setup and hold into and out of the SRAMs are met at every
  corner.
- The global route stage's hold repair did not run on register paths (the
  path walk above); the route stage's ECO carried it, 365 buffers.
- The partition's view still has one arc per output; flat timing reads the
  same worst setup (+5.4 ps) and hold (+8.1 ps) as sign-off.
