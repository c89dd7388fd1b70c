T11: the top's setup, slew and clock-slew ECO on the routed wires
===================================================================

T11 reran the top's detailed route on T10's global route (R5's views,
unchanged placement, tree and global route) with the top's own ECO in the
detailed router's session, then the final report and GDS:
``make top-route top-final TOP_THREADS=8``. The route stage took 1 h 41 min,
the final report and GDS 5 min.

What changed since T10
----------------------

- flow/fpe_top/eco.tcl, sourced by flow/fpe_top/post_detail_route.tcl after
  detailed route, replaces the partition's hold-only ECO at the top. A round
  extracts the routed wires (slow and fast corners), then: register clock
  pins over 55 ps of slew at the slow corner get a buffer of their own at
  their centroid; repair_design mends slew and capacitance to the flow's
  10% margin; repair_timing mends setup to 15 ps; repair_timing and
  flow/scripts/hold_fix.tcl mend hold to 10 ps. New and resized cells are
  legalised with every other cell locked, the wires of every net on a
  changed cell are destroyed and routed again (incremental global route,
  then detailed route), and the database is written. A second round
  follows only if the extracted wires still miss something.
- flow/fpe_top/top.mk: the route stage is split into ``top-grt`` (global
  route and its repair) and ``top-route`` (detailed route with the ECO,
  fill), so that a change to the ECO reruns detailed route only. The
  detailed-route hook is named on the stage's command line
  (``POST_DETAIL_ROUTE_TCL``), since the top's config.mk is an input of
  synthesis and a change to it would rerun the top from synthesis; its own
  line still names the partition's hook.

Attempts before T11 ran the same ECO as a stage of its own on the routed
and filled database loaded afresh (not committed). Its repair matched the
one above, but its detailed route read the whole design anew and stood at
2.2 million violations after 80% of its first pass (the in-session second
pass of T10 had 369 at that point); it was stopped. Two smaller faults of
those attempts are handled in the committed script: ``insert_buffer
-location`` stops with SIGFPE in the detailed placer's legality check when
no detailed placement has run in the session (the script runs one on the
legal database first and checks that it moves nothing), and a buffer made
by odb stops the next repair with EST-0104 (the clock buffer is made by
``insert_buffer``, which also appends a number to the names it is given).

Flow
----

::

   detailed route: 22,476 violations after the first pass, 0 at the end; 42.6 min
   eco before (flow's extraction): setup -45.9 ps (TNS -1,302 ps), hold +4.8 ps,
     214 pins over the slew limit, 3 register clock pins over 55 ps
   round 1: 1 clock buffer (3 sinks of the ungated leaf to counters_open);
     repair_design 289 slew violations, 150 cells resized, 151 buffers in 139 nets;
     repair_timing 187 setup endpoints, 6 buffers, 42 cells resized (41 threshold voltage);
     24 hold buffers; estimate after repair: setup +15.4 ps, hold +10.0 ps;
     182 cells added, 191 resized, 732 nets routed again; detailed route 9,657 violations
     after the first pass, 0 at the end, 24.6 min
   after round 1 (extracted): setup -16.2 ps (TNS -49.9 ps), hold +9.4 ps, 7 pins over the slew limit
   round 2: repair_design 8 resized, 4 buffers; repair_timing 21 setup endpoints; 5 hold buffers;
     estimate setup +16.7 ps, hold +10.9 ps; 10 cells added, 14 resized, 53 nets routed again;
     detailed route 871 violations after the first pass, 0 at the end, 18.2 min
   after round 2 (extracted): setup +8.1 ps, hold +10.8 ps, no pin over its slew or
     capacitance limit, no register clock pin over 55 ps
   final report (flow): setup +8.12 ps, TNS 0, no slew violation

The first round's estimate read the key broadcast 34 ps faster than the
routed wires did: the path from u_ctx0.key_beat1 to rsp_key[813], which the
repair left alone at an estimated +18.1 ps, read -16.2 ps once routed (its
OAI22x1 stage 191.6 ps estimated, 218.8 ps extracted). The second round
mended it on extracted wires.

Sign-off
--------

``signoff run signoff/fpe_top.toml`` on T11's results with R5's views,
first with ``--record`` and then again after the pending list was brought
up to date::

   --record run: SIGNOFF FAIL fpe_top (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: mutants
   second run:   SIGNOFF OPEN fpe_top (not signed off): 29 passed; open: mutants

The first run failed only on the pending rows of slack, clocks, electrical
and record, which T11 had made stale ("nothing fails under the pending
row"); it wrote the top's 14 figures to runs/signoff.csv. The rows were
removed, and the second run passed every check but the mutant check, which
stays open as a tool item (24 of 30, the proof that would set aside the
clock-gate mutants cut at 20 s of CPU; the same in a separate ``--only
mutants`` run on T10's design in this session).

.. list-table::
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - setup, func SS (ps)
     - -45.9, 121 endpoints, TNS -1,306
     - +8.1 (u_bridge.opcode[3] to the twk_ram address)
   * - setup, func TT / FF (ps)
     - +215.5 / +332.3
     - +238.0 / +351.8
   * - hold, func FF / SS / TT (ps)
     - +10.6 / +34.8 / +19.6
     - +10.8 / +35.1 / +19.9
   * - slew over 0.32 ns, SS / TT / FF pins
     - 214 / 16 / 17
     - 0 / 0 / 0 (worst 0.3199 ns at SS)
   * - clock slew at TT (limit 60 ps)
     - 65.5 ps on 3 pins
     - 46.1 ps, none over
   * - port skew, core_clk SS (limit 50 ps)
     - 13.5 ps
     - 14.4 ps
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass
   * - IR drop VDD / VSS
     - 0.713% / 0.676%
     - 0.713% / 0.676%
   * - power at TT on the workload
     - 134.4 mW
     - 134.5 mW
   * - cell area (um2)
     - 6,974
     - 7,001

The thinnest electrical margin is the slew at SS on _34094_/Y, 0.3199 ns
against 0.32: the ECO repaired slew to a 10% margin on estimated wires, and
the routed wire of that net came out at the limit.

Own checks
----------

``make -k -j2 trunk-report flat-timing targets-top scan-shift-top-final``:

- trunk report: TRUNK PASS, every target met. core_clk to the partition
  pins 220.5, 214.0, 208.5 and 210.9 ps (target 250), partition pin to
  register 307.4 ps, block-wide skew 83.1 ps slow and 84.4 ps fast (target
  100), mac_clk 250.7 ps with 19.4 ps of skew; gate enables: partition
  gates +7.7 ps, regional gates +352.8 ps, the top's 282 leaf gates +25.1
  ps of setup at the slow corner (T10: -9.9), hold met at both corners.
- flat timing: func slow setup +7.9 ps, hold +25.0 ps; func fast setup
  +351.8 ps, hold +1.7 ps; shift slow hold +40.4 ps, shift fast hold +14.0
  ps; every mode and corner passes.
- target script: TARGETS PASS (SLVT 4.3%, 44,482 logic cells, final
  utilization 54.7% as the plan defines it, no signal net above M7).
- scan shift through all 25 chains of the final database: SCAN-SHIFT PASS
  (26,734 bits).

Flat timing reads the fast corner's hold 9.1 ps tighter than sign-off's
top-level run (+1.7 against +10.8 ps): the flat run links the partition's
netlist and parasitics, where sign-off times the partition by its Liberty
view. The hold margin inside the partition (R5: +3.6 ps at FF) is the
thinner of the two.
