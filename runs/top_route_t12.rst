T12: the top with the ring ports' hold counted from the pin (not adopted)
=========================================================================

T12 ran ``make top-final TOP_THREADS=8`` on the signed-off partition R5,
from synthesis to GDS, in 3 h 48 min, with the changes below on top of
commit 0dc49c6. The route stage (detailed route and three ECO rounds in
the router's session) took 2 h 25 min. Sign-off came out as T11's (SIGNOFF OPEN,
only the mutant check open), but two of the project's own checks missed by fractions of a picosecond, so T11
stays the top of record and the changes are not committed. The design
review's finding S2 stays open at the top.

Changes tried
-------------

- constraints/fpe_top.func.sdc and fpe_top.shift.sdc: the ring ports, and
  the ports of scan chain 24 on ``ring_clk``, keep their reference at the
  mean ``ring_clk`` arrival, but input hold counts from 230 ps ahead of it
  and output setup gets 230 ps less. The ring neighbour may be clocked as
  early as the edge at the top's pin, which T11 put 228 ps ahead of the
  mean register arrival at the slow corner. On T11's database the inputs
  then read -112.6 ps of hold at the fast corner counted from the pin, and
  -213.3 ps with the 230 ps lead, where the mean arrival alone had read
  +16.7 ps (Design review, S2).
- flow/fpe_top/config.mk names the top's own detailed-route hook
  (flow/fpe_top/post_detail_route.tcl), which top.mk had set on the route
  stage's command line; flow/fpe_top/eco.tcl allows a third round.

A first attempt counted the ring ports from the pin alone
(``-clock ring_clk`` without a reference) and was stopped in detailed
route: sign-off's sdc check, run on T11's database, failed it, since
against the mean arrival it gave the inputs a maximum delay of 4.772 ns
and the outputs a minimum of 0.228 ns, easier than the specification's 5.0
and 0. A second try kept the mean reference for input setup and output
hold and the pin for the other two, but OpenSTA keeps one reference per
port and clock edge, so the last command's reference served both limits
(input setup read +4,735.8 ps, the pin's figure, not +4,586.9 ps). The
lead on the mean reference passes the sdc check (25 of 25 items, T11's
database).

Flow
----

::

   synthesis to global placement: 19 min; tree stage 29.7 min
   tree step: 4,512 hold buffers (T10: 4,131); partition pins at 224.3 ps on average (trial route)
   global route: setup +1.79 ps after repair, hold_fix 869 endpoints, 1,291 buffers (T10: 850 and 1,346); 25.7 min
   detailed route: 21,900 violations after the first pass, 0 at the end; 53.7 min
   eco before (flow's extraction): setup -52.2 ps (TNS -3,195 ps), hold -4.7 ps,
     204 pins over the slew limit, 3 register clock pins over 55 ps
   round 1: 1 clock buffer; repair_design 243 slew violations, 144 resized, 97 buffers;
     repair_timing 239 setup endpoints; 40 hold buffers; estimate setup +16.6 ps, hold +10.0 ps;
     147 cells added, 161 resized, 595 nets routed again; detailed route 20.7 min
   after round 1 (extracted): setup -42.8 ps (TNS -219.7 ps), hold +8.3 ps, 1 pin over the slew limit
   round 2: 30 cells added, 19 resized, 98 nets; detailed route 28.5 min
   after round 2 (extracted): setup -1.5 ps on one endpoint, hold +9.8 ps
   round 3: 3 cells added, 3 resized, 18 nets
   after round 3 (extracted): setup +6.8 ps, hold +10.1 ps, no slew, capacitance or clock-slew miss
   final report (flow): setup +6.78 ps

The first round's estimate again read the key broadcast faster than the
routed wires: u_ctx0.key_beat1 to rsp_key[780], +16.6 ps estimated after
repair, read -42.8 ps routed, where the OAI22x1 stage behind the repaired
fan-out buffer came out at 210 ps. T11 needed two rounds for the same
path, T12 three.

Sign-off
--------

``signoff run signoff/fpe_top.toml --record`` on T12's results::

   SIGNOFF OPEN fpe_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the mutant check passed: setup +6.8 ps, hold +10.1 ps (the
ring inputs among the passing endpoints), electrical, clocks, sdc, DRC and
LVS. The figures it wrote to runs/signoff.csv (setup 0.006784 ns, hold
0.01012 ns, cell area 7,020.2 um2, power 134.48 mW, wire 680,309 um) were
put back to T11's, since T11 stays the record.

Own checks
----------

``make -k -j2 trunk-report flat-timing targets-top scan-shift-top-final``:

- trunk report: TRUNK FAIL, one target missed. Block-wide core_clk skew at
  the slow corner 100.1 ps against 100 (T11: 83.1), all of it among the
  top's own registers (471.4 to 571.5 ps). The routed trunk came out later
  than T11's (partition pins 216.0 to 230.5 ps against 208.5 to 220.5),
  from a placement that differs from T10's. Every other target met.
- flat timing: func fast hold -0.2 ps on one endpoint, u_port3's
  req_offset[18] into u_ctx3.request_offset[18] (launch clock 287.8 ps,
  capture 350.2 ps); sign-off, which times the partition by its Liberty
  view, read +10.1 ps. Every other mode and corner passed (func slow setup
  +6.8 ps).
- target script: TARGETS PASS (SLVT 4.3%, 44,812 logic cells).
- scan shift: SCAN-SHIFT PASS.

Both misses would need the detailed route rerun with the ECO, since an ECO
route on a database loaded afresh explodes (run T11). The T12 database is
kept outside the repository for a later run. Closing S2 at the top next
means the SDC above with the ECO also balancing the latest leaf of the
top's registers and repairing hold on the flat timing's partition paths.

Run T13 (runs/top_route_t13.rst) took this up from T12's tree, with the
causes of both misses found and mended, and is the top of record; T12's
SDC and flow changes are committed with it.
