T13: the top with the ring ports' hold counted from the pin, hold repair kept off the clock tree
===============================================================================================

T13 is the top of record. It ran ``make top-final TOP_THREADS=8`` on the
signed-off partition R5 from T12's tree (synthesis to the tree stage are
T12's, with the same inputs), through global route, detailed route with
the ECO in the router's session, fill and GDS, in 2 h 2 min: global route
20.2 min, the route stage 1 h 36 min, the rest 6 min. It carries T12's
SDC (the ring inputs' hold counted from 230 ps ahead of the mean
``ring_clk`` arrival, runs/top_route_t12.rst) and mends the two causes of
T12's own-check misses. Sign-off: SIGNOFF OPEN, 28 passed, only the
mutant check open (its tool row). Every own check passes. The design
review's finding S2 is closed at the top.

Causes of T12's misses
----------------------

Block-wide skew, 100.1 ps against 100. The 24 registers u_ctx2.wait_*
were clocked 569 to 572 ps at the slow corner, where every other top
register lay at 471.4 to 545.4 ps. Between their leaf gate ``_58981_`` and
the root of its tree sat two hold buffers from global route's repair
(``grt_hold_524``, ``grt_hold_523``, BUFx2 RVT, 47 ps). The repair,
flow/scripts/hold_fix.tcl, walks every pin of an endpoint's hold path and
buffers the input pin with the most setup slack; with propagated clocks
the path runs on from the launching register through its clock tree to
the port, and there only gate and register clock pins read ``is_clock``
1, so the tree buffer's input was taken. T11 had one such buffer on the
same net (``grt_hold_790``); the partition R5 has none, and its clock nets
carry only BUFx24 LVT and ICGx2 LVT cells, as the tree builder left them.

Flat hold, -0.2 ps. u_port3's req_offset[18] into u_ctx3.request_offset[18]
read +11.3 ps at the top, where the partition is timed by its view, and
-0.2 ps flat. The view has one arc for each output, for both limits, and
write_timing_model fills it from the latest path: at 4.1 fF its table
gives 224.9 ps, the partition's own late path without the late derate
(236.3 ps / 1.05 = 225.0), where the early path reads 201.2 ps with the
early derate (211.8 ps without). At the top the early derate makes it
210.2 ps from the partition's clock pin; flat timing reads 198.4 ps. The
five boundary endpoints below 15 ps into u_ctx3 read 11.4 to 11.7 ps less
slack flat than at the top.

Changes
-------

- flow/fpe_top/hold_guard.tcl (new), sourced by
  flow/fpe_top/pre_global_route.tcl and flow/fpe_top/eco.tcl: both hold
  repairs run through ``hold_repair_top``. While hold_fix runs,
  insert_buffer and replace_cell refuse a pin or a cell on a net of signal
  type CLOCK and count the refusals. While hold is repaired, the four
  partitions' cell delays get an early derate of 0.89 instead of the SDC's
  0.95, about 13.5 ps on a 225 ps output arc, over the 11.7 ps seen; setup
  and every report see the SDC's derate again. Seen to work on T12's
  database beforehand: a buffer at clkbuf_0__32276_/A and a threshold swap
  of clkbuf_0__32276_ were refused, a buffer at a data pin went in, and
  the derate took u_ctx3.request_offset[18] from +11.3 to -1.9 ps.
- flow/fpe_top/top.mk: hold_guard.tcl is an input of the global route
  stage. flow/scripts/hold_fix.tcl is unchanged, since the partition's
  signed-off runs used it as it is.
- tests/trunk_report.tcl and .py: a new figure for each level and corner,
  hold-repair buffers (cells named ``*hold*``) that drive a clock net,
  target 0. On T12's database it read 2 at the top and failed the report.
- T12's changes: the SDC lines of runs/top_route_t12.rst, the top's
  detailed-route hook named in config.mk, a third ECO round allowed.

Flow
----

::

   global route: hold_fix 909 endpoints under 15 ps (T12: 869), 1,465 buffers (1,291);
     12 buffers refused on clock net _32276_ for one endpoint, u_ctx3.wait_slot[0][5]/SI, left at -1.6 ps; 20.2 min
   detailed route: 22,538 violations after the first pass, 4 after the last, 0 after the ECO's routes
   eco before (flow's extraction): setup -55.8 ps (TNS -2,754 ps), hold -6.7 ps,
     231 pins over the slew limit, 3 register clock pins over 55 ps
   round 1: 1 clock buffer; repair_design 239 slew violations, 148 resized, 90 buffers;
     repair_timing 252 setup endpoints; stock hold repair 36 endpoints, 37 buffers; hold_fix none left;
     0 changes on clock nets refused; 135 cells added, 178 resized, 617 nets routed again
   after round 1 (extracted): setup -30.0 ps (TNS -106 ps), hold +9.7 ps, 1 pin over the slew limit
   round 2: 15 cells added, 20 resized, 74 nets routed again
   after round 2 (extracted): setup +4.2 ps, hold +10.4 ps, no slew, capacitance or clock-slew miss
   eco done: clean after 2 rounds

Sign-off
--------

``signoff run signoff/fpe_top.toml --record`` on T13's results::

   SIGNOFF OPEN fpe_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

- setup: func SS +4.2 ps (u_bridge.port_select[0] to bridge_data[215]),
  TT +212.1 ps, FF +332.4 ps; shift at least +3,916.6 ps.
- hold: FF +10.4 ps (bridge_data[225] into u_ctx3's SRAM write data), SS
  +39.7 ps, TT +21.6 ps; the ring outputs' hold +40.1 ps at FF.
- electrical: no pin over its limit; worst slew 0.3152 ns at SS (limit
  0.32). Clock slew 46.6 ps at TT (limit 60).
- DRC: 258 rules, no marker; LVS by trace passes; IR drop 0.713% (VDD),
  0.676% (VSS); power 134.5 mW at TT on the workload.
- The mutant check: the same 24 of 30 as before (tool row in
  signoff/pending).
- The mutant check alone again on T13's design, ``signoff run
  signoff/fpe_top.toml --only mutants`` under signoff 1.6d (518 s)::

     OPEN  mutants      1 of 2 items passed, 518 s
             fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

  The same six survivors (13, 16, 17, 22, 23, 28) and 91 in control; the
  held-open proofs (proof13, 22, 23) and their set-aside analysis
  (spread13 to spread91) left empty logs under their CPU limits.

The figures written to runs/signoff.csv: setup 0.004162 ns, hold 0.010397
ns, cell area 7,029.4 um2, power 134.48 mW, wire 680,670 um.

``make signoff`` on commit 01d0a25, every stage up to date, then ran
``signoff run`` without ``--record``::

   SIGNOFF OPEN fpe_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

with the record check passed against those figures, beside SIGNOFF PASS
for the partition and every own check passed, in 3,426 s.

Own checks
----------

``make -k -j2 trunk-report flat-timing targets-top scan-shift-top-final``,
all passed:

- trunk report: TRUNK PASS. Partition pins 230.5, 224.1, 216.3 and 222.2
  ps (budget 250); block-wide skew 74.1 ps slow, 90.8 ps fast (target
  100); the top's registers 471.4 to 545.5 ps slow; gate enables met
  (partition +7.7 ps, regional +333.3 ps, the top's 282 leaf gates +31.3
  ps setup at the slow corner); no hold-repair buffer on a clock net at
  either level; 99.2% of core_clk sinks behind a regional gate.
- flat timing: func slow setup +4.2 ps, hold +20.4 ps; func fast hold
  +7.5 ps (T12: -0.2); shift slow hold +40.2 ps, fast +12.9 ps.
- target script: TARGETS PASS (SLVT 4.3%, 44,944 logic cells, utilization
  54.8% final, channels 7.99 to 8.04 um, no signal above M7).
- scan shift: SCAN-SHIFT PASS, 25 chains, 26,734 bits.

Left as it is
-------------

- The view's single arc also makes the top's setup on partition outputs
  pessimistic by about as much; flat timing at the slow corner read the
  same worst setup as sign-off (+4.2 ps), on a path inside the top.
- flow/scripts/hold_fix.tcl still walks the launch clock path; the guard
  keeps it off the clock tree at the top only. The partition's next run
  should stop the walk at the launching register in the script itself.
