T16: the top on R8's views, with the mended buffer count
=========================================================

T16 is the top of record. It is built on the partition R8
(runs/port_route_r8.rst, R7's layout) after the change to
flow/scripts/hold_fix.tcl that takes the buffer that ``insert_buffer``
returns instead of looking it up by the name that it asked for. ``make
top-final`` ran at the default 12 threads.

How it was run
--------------

The floorplan, placement, clock tree and global route ran in a build
folder of their own while R8's route stage ran (``make top-grt`` there,
at 12 threads under ``nice``, 47.0 minutes), on views written again from
R7's final database with R8's final stamp taken as made. Synthesis was
not run again: its stamp's inputs hold neither the partition nor the
changed script. When R8 ended, its database, DEF, netlist and LEF equalled
R7's and its views held the same lines (runs/port_route_r8.rst). The
stage outputs were then copied into R8's build folder with their stamps,
whose names are the same content hashes, and ``make top-final`` went on
there from detailed route on R8's views.

The floorplan, placement and clock tree logs equal T15's line for line
(run times and paths aside), and the clock tree stage wrote the same
database (the flow's digest of 4_1_cts.odb, 398fe2c2, in both).

Global route
------------

The stage's hold repair now counts and places its buffers as meant, and
gives an endpoint more than one round::

   T15:  hold fix: 636 endpoints under 15 ps, 0 buffers, 27 cells to a slower threshold, 72 left below 0 ps
                   (645 buffers were placed)
   T16:  hold fix: 636 endpoints under 15 ps, 882 buffers, 0 cells to a slower threshold, 0 left below 0 ps
         hold guard: 0 changes on clock nets refused (T15: 0)
   legalisation after the repair: 44,199 cells (T15 43,962), largest move 1.4 um (T15 1.4),
                                  HPWL 599,970 um (T15 599,795); no overflow, as T15

The 72 endpoints that T15 left (u_ctx0.request_*, three rsp_key bits
and one scan input of u_port2, -13.4 ps at worst at the repair's 0.89
early derate of the partitions) each took their further buffers. The
count of 882 buffers equals the 237 cells more than T15's after
legalisation plus T15's 645.

Detailed route and ECO
----------------------

The route stage took 55.9 minutes at 12 threads (T15: 51.0), beside the
partition's sign-off; the swap, fill, final report and GDS about 6
minutes::

   detailed route: 19,930 violations after the first pass, 0 after the eighth (T15: 20,481, 0 after the seventh)
   eco before (flow's extraction): setup -38.3 ps (TNS -668.9 ps), hold +4.5 ps, 149 pins over the slew limit
                                   (T15: -40.2 ps, TNS -799.4 ps, hold +1.5 ps, 153 pins)
   round 1: repair_design 130 buffers in 110 nets, 106 resized; repair_timing 287 setup endpoints;
            stock hold repair 24 endpoints under 10 ps, 24 buffers (T15: 114 endpoints, 128 buffers);
            hold_fix none left under 10 ps; 159 cells added, 141 resized, 581 nets routed again
            (T15: 285, 128, 794); 7,417 violations, 0 after the fifth pass (T15: 7,479, 0 after the fifth)
   after round 1 (extracted): setup +7.6 ps (TNS 0), hold +9.0 ps, 7 pins over the slew limit
                              (T15: -13.7 ps, TNS -15.5 ps, +8.4 ps, 5 pins)
   swap: 7 INVx1 RVT drivers to LVT (slew 320.0-339.9 ps to 260.8-278.5 ps), no setup path to swap
         (T15: 5 drivers and 5 cells on setup paths)
   swap after: setup +7.6 ps, TNS 0, hold +9.0 ps, no pin over the slew limit, 7 cells swapped

With the global route's hold repair complete, the routed design entered
the ECO at +4.5 ps of hold (T15 +1.5, T14 -13.8), and the ECO's stock
repair placed 24 buffers (T15 128, T14 365). The round ended with setup
met on the extracted wires, where T15's needed the swap step for 10 ps.

Sign-off
--------

``make signoff-top SIGNOFF_TOP_ARGS=--record`` on T16 (24.0 minutes,
after R8's sign-off in the same build folder)::

   SIGNOFF OPEN fpe_top (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 836 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

- setup: func SS +7.6 ps (T15 +6.7; u_bridge.accessing into the ctx3
  SRAM's write data), TT +234.4 ps, FF +350.1 ps; shift SS +3,796.2 ps.
- hold: FF +9.0 ps (T15 +8.4), SS +32.0 ps, TT +16.9 ps (T15 +19.8).
- electrical: no pin over its limit; worst slew 0.3173 ns at SS
  (``_32956_/Y``, limit 0.32). Clock slew 44.6 ps at TT (limit 60).
- DRC 0 judged markers (258 rules; 115,702 markers in the 21 rules that
  the kit's stock blocks break too, which the check does not judge, as in
  T15), router 0; LVS by trace passes; IR drop 0.784% (VDD), 0.855% (VSS)
  against 1.5%; power 135.3 mW at TT on the workload.
- The mutant check: the same 24 of 30 and survivors as T14 and T15 (tool
  row); levels reads R8's OPEN verdict. Tried once more alone on T15's
  database before T16 (``--only mutants``, four cores, 810 s): the same.

runs/signoff.csv now holds T16's figures: setup 0.007647 ns, hold
0.008964 ns, cell area 6,992.5 um2, power 135.341 mW, wire 676,978 um; the
die (108,562 um2) is unchanged.

Own checks
----------

Run in the same build folder on T16 and R8 with the commands of
signoff.mk (``make -k trunk-report flat-timing targets-top
scan-shift-top-final picture-final``, 16.5 minutes, beside the top's
sign-off), all passed:

- trunk report: TRUNK PASS. core_clk to the partition pins 209.7, 209.3,
  207.8 and 209.2 ps (budget 250); pin to register 321.7 ps at most, skew
  56.9 ps within a partition; block-wide skew 93.6 ps slow (T15 95.2),
  69.1 ps fast (target 100); the top's registers 461.6 to 555.2 ps slow;
  mac_clk 253.3 ps, skew 38.7 ps; gate enables met (partition +15.2 ps,
  regional +339.0 ps, the top's 282 leaf gates +11.4 ps setup at the slow
  corner, T15 +8.7); no hold-repair buffer on a clock net at either level;
  99.3% of core_clk sinks behind a regional gate. The SRAM clocks lead
  their top registers by 66.3 to 108.0 ps slow and 46.1 to 61.7 ps fast.
- flat timing: func slow setup +7.6 ps, hold +21.6 ps; func fast hold
  +9.0 ps (T15 +5.7), setup +350.1 ps; shift slow hold +22.3 ps, fast
  +10.5 ps.
- target script: TARGETS PASS (SLVT 4.3%, 44,378 logic cells, utilization
  54.7% final, aspect 1.20, channels 7.99 um, no signal above M7).
- scan shift: SCAN-SHIFT PASS, 25 chains, 26,734 bits.
- layout picture: runs/fpe_top_final.png drawn again from T16.
- ``make gate-mutants`` and ``make straddle-rate`` (RTL only, run on the
  same commit in another folder): GATE-MUTANTS PASS, 11 bench runs,
  1,219,838 compares; STRADDLE-RATE PASS, 10.469 of 10.464 Gb/s.

``make signoff`` was not run whole on T16; its parts above were run one
by one, R8's beside the top's route stage.

Left as it is
-------------

- Flat hold at the fast corner (+9.0 ps) now equals the top's own; the
  partition's view still holds one arc per output, and the global route's
  hold repair still derates the partitions early to 0.89 for that reason.
- Block-wide skew at the slow corner is 93.6 ps against the 100 ps
  target.
- The SRAM clocks still lead their top registers by more than the plan's
  about 50 ps at the slow corner (up to 108.0 ps for the ctx3 SRAM);
  timing into and out of the SRAMs is met, the worst setup path of the
  top ends at that SRAM's write data (+7.6 ps).
