# suwon-fpe

suwon-fpe is the frame encryption engine of a 16-port 16GFC storage
encryption switch. One block serves four Fibre Channel ports: it parses the
frames that the MACs redirect to it, encrypts (writes) or decrypts (reads)
the payloads of tracked exchanges with XTS-AES-256, regenerates their CRC,
and passes every other frame unchanged. Firmware installs contexts and keys
over a ring. The block is built in ASAP7 at 1.0 GHz as a partition,
`fpe_port`, hardened once and placed four times along the south edge, under
a top level, `fpe_top`, that holds the context pipelines, the key store,
the ring node with the counters, the core clock trunk with its regional
gates and seven SRAM macros along the north edge.

![fpe_top routed](runs/fpe_top_final.png)

The partition `fpe_port` after routing, fill and GDS (run R11):

![fpe_port routed](runs/fpe_port_final.png)

The design is not signed off: both levels pass every check of `signoff
run` but the mutant check, which stays open on a fault of the check
itself (its proofs are cut at 20 s of CPU; see Status), and, at the top,
the levels check, which reads the partition's OPEN verdict. The layouts
of record are the partition R11 (runs/port_route_r11.rst) and the top T17
(runs/top_route_t17.rst), on the RTL of commit 1595738, which holds every
mend since the layouts R8 and T16: the CRC field's byte order in
`fpe_mac_rx` and `fpe_mac_tx`, the spacing of a partition's context
updates in `fpe_rx_gearbox`, the width of the ring node's packet sequence
numbers in `fpe_ring_node`, the ring bridge's hold of a request's write
data in `fpe_ring_bridge`, and the port enable handshake in `fpe_port`
and `fpe_gate_ctrl` (a disable in the first cycles after a context clear
no longer strands the port's frames). Each has a bench test that fails on
the RTL before its mend. The `mac_rst_n` pins are bounded in both modes
on their way to the gate controller's synchronizer, and the trunk report
counts the SRAM clock pins in the block-wide skew, which T17 meets (91.9
ps slow, 86.9 ps fast) after the top's swap stage balanced its clock
cells on the routed wires (flow/fpe_top/skew_swap.tcl).

## Documents

| Document | Contents |
| --- | --- |
| doc/plan.rst | specification: units, data flow, engine, lookup, clocks and gates, resets, floorplan, power grid, test |
| doc/interface.rst | ports, stream and frame handling, context entry, keys, ring packets, registers, resets, ordering |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| runs/index.rst | table of runs and a record of each |

## Targets and results

Figures name the run that made them (runs/index.rst). Slack is at the slow
corner, hold at the fast corner, both from `signoff run` on the routed
level unless marked otherwise. R11 is the partition of record and T17
the top of record, built on R11's views, both on the RTL of commit
1595738.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core clock, partition | 1.000 GHz | setup met at every corner (SS +10.2 ps, TT +62.6 ps, FF +86.5 ps) | R11 |
| core clock, top | 1.000 GHz | setup met at every corner (SS +3.8 ps, TT +239.6 ps, FF +361.3 ps); flat timing +3.8 ps | T17 |
| mac_clk | 212.5 MHz +100 ppm | met at both levels | R11, T17 |
| ring_clk | 100 MHz | met, the inputs' hold counted from 230 ps ahead of the mean ring_clk arrival (design review S2) | T17 |
| hold | no violation | partition: met (FF +1.2 ps, SS +25.1 ps, TT +9.7 ps); top: met at every corner and mode (FF +4.0 ps, SS +36.8 ps, TT +17.8 ps); flat: func fast +4.0 ps, func slow +23.7 ps, shift +12.9 ps fast | R11, T17 |
| throughput per port | 13.598 Gb/s or more | 13.604 Gb/s (lowest port); 48-byte frames across a data unit boundary accepted as offered (10.469 of 10.464 Gb/s with a three-word gap) | B3, R11 |
| lookup, request to last beat | 10 core cycles or less | 8 cycles, assertion in `fpe_ctx_pipe` | B1 |
| partition cells (estimate) | about 27,000 | 51,370 cells at synthesis (S = 2, sign-off's count); 57,858 logic cells final | R11 |
| top's own cells (estimate) | about 15,000 | 36,415 cells at synthesis (sign-off's count), 45,700 logic cells final | T17 |
| utilization | 52% at floorplan | partition 52.0% at floorplan, 60.9% final; top 55.1% final (its floorplan figure was not taken in T17; 51.7% in T16 on the same floorplan script) | R11, T17 |
| die | about 1.2 times as wide as tall | 1.20, 108,562 um2 (goal at most 108,600) | T17 |
| channels between partitions | 12 um or less | 8.00 um | T17 |
| SLVT share | 35% or less | partition 4.9%, top 4.2% | R11, T17 |
| core_clk inside the partition | 350 ps or less, skew 80 ps or less | 266.5 to 320.1 ps pin to register at SS, skew 53.6 ps (trunk report, partition part) | R11 |
| mac_clk | 350 ps or less, skew 80 ps or less | 256.0 ps port to register, skew 25.3 ps slow, 22.3 ps fast | T17 |
| core_clk to partition pin | 250 ps or less | 198.7, 196.6, 192.4 and 193.7 ps: met | T17 |
| block-wide skew, gated share | 100 ps, 95% | registers and SRAM clock pins 91.9 ps slow, 86.9 ps fast (the top's registers 449.5 to 540.6 ps slow), after the swap stage's clock-cell swaps (115.2 ps slow before them); 99.2% behind a regional gate; no hold-repair buffer on a clock net | T17 |
| SRAM clock ahead of its registers | about 50 ps, inside the skew (R8) | 37.1 to 47.9 ps slow, 23.8 to 48.9 ps fast ahead of the mean arrival at the top registers (trunk report); timing into and out of the SRAMs met | T17 |
| gate enables | setup and hold met, no exception | met: partition gates +20.6 ps, regional gates +342.8 ps, the top's 307 leaf gates +26.2 ps setup at the slow corner | T17 |
| routing layers | M1-M6 partition, M1-M7 top | no signal above M6 or M7 | R11, T17 |
| static IR drop | 0.5% partition, 1.5% top | partition 0.43% (VDD), 0.49% (VSS); top 1.12% (VDD), 0.87% (VSS) | R11, T17 |
| power | none stated | partition 18.31 mW, top 134.5 mW at TT on the workload | R11, T17 |
| DRC, LVS | clean | 0 judged markers at both levels; LVS by trace passes at both levels (the kit has no deck) | R11, T17 |

The sizing parameter S (round units of the XTS engine, `ROUND_UNITS`) is
2, the setting nearest the partition estimate. The true sizes are above.

## Status

The layouts of record, R11 and T17, were built on the RTL of commit
1595738. R11 (runs/port_route_r11.rst) ran from synthesis at 12 threads;
its route stage's ECO left one hold miss, -0.5 ps at the fast corner on
`cfg_enable` into `enable_request`, whose path cells were already RVT at
their smallest size with no setup room for a buffer, and the swap stage
(flow/scripts/vt_swap.tcl) now takes such a capture register to a faster
threshold (SLVT here: +0.7 ps in the flow, +1.2 ps at sign-off). T17
(runs/top_route_t17.rst) ran from synthesis on R11's views at 10 threads.
Its first sign-off failed three checks: the crossing list still named the
ring node's `node_data`, where the mended bridge takes write data into
`u_bridge.request_data` (signoff/fpe_top.toml now lists it); hold was
-3.4 ps on `scan_in[24]`, because the route stage's ECO timed the port
budgets with the SDC written at the tree stage while sign-off reads it on
the routed wires; and the core chains' last flop in the key store stood
51.8 ps after the mean of the port registers (limit 50). Its trunk report
read the block-wide skew at 115.2 ps: the key store's `stage_tweak`
groups came about 28 ps later on the routed wires than on the tree
stage's trial route, and a trial with a second balance pass (X8,
runs/top_tree_x8.rst) could not see that drift. The top's swap stage now
reads the SDC again on the routed wires and ends with
flow/fpe_top/skew_swap.tcl, which swaps clock cells outside the trunk to
another threshold, no wire changed: 20 swaps brought the block-wide skew
to 91.9 ps, the port registers within 29.1 ps of their mean and hold to
+4.0 ps, with setup at +3.8 ps. Both levels then read SIGNOFF OPEN with
only the mutant check (and the top's levels check) open; the trunk
report, flat timing, targets and scan shift pass at both levels.

The paragraphs below describe the earlier layouts as they ran.

RTL freeze: commit 92787b2 ("RTL freeze: coverage joins CI"). From then on
an RTL change needs a reason from a report, a review finding or a failing
test. One change followed, with `make straddle-rate` failing as its
reason: commit 6d03bfe gives each descriptor slot of `fpe_xts` a second
tweak base (record B3). Short frames that start in the last quarter of a
data unit now have the next unit's tweak before they start, and 48-byte
frames across a boundary are accepted as offered (10.469 of 10.464 Gb/s,
against 10.191 before). The bench, coverage, the four-state run and the
held-open gate mutants pass on the new RTL, and the check now runs in CI
and `make signoff`. The plan's engine sections were read again after the
change (design review, T1 to T5).

The partition was built again from synthesis on that RTL (run R6,
runs/port_route_r6.rst). At 52% its outline grew to 83.16 x 196.56 um, and
the top's floorplan now takes the smallest grid point at or under 52%, so
that the top's die stays inside the outline held since the freeze (108,562
um2 against 108,600, checked by `make check-floorplan-top` on the new
partition; rounding both sides up gave 108,692). R6's route stage repairs
setup as well as hold on the routed wires, and a scripted step after it
(flow/scripts/vt_swap.tcl) swaps cells on failing paths to a faster
threshold voltage without touching a wire; R6 needed no swap. R6 passes
every check of `signoff run` but the mutant check (SIGNOFF OPEN, 25
passed): setup +11.1 ps and hold +1.5 ps, both on `cfg_enable` into
`enable_core`, IR drop 0.458%, DRC 0, power 18.53 mW. The new sites in
`fpe_xts` moved two mutants of the check's draw, and it reads 25 of 30
against a bar of 26; its proofs are cut at 20 s of CPU with empty logs, as
at the top, and each survivor changes no output that the specification
defines (records B2 and B3). In the sign-off of T14's `make signoff` the
partition read 26 passed, the same figures and the mutant check open.
The mutant check alone with `-j 4` on R6 (378 s) gave the same draw,
score and survivors.

The top on R6, run T14 (runs/top_route_t14.rst), was the top of record until T15.
It was built from synthesis on R6's views at 12 threads, with the regions
balanced to 293 ps. Its route stage now runs one ECO round in the
router's session, because the second round of its first try stopped on
the resizer's error RSZ-0074 (no global route to both pins of a net that
round 1 had routed again). What the round leaves goes to a new stage on
the routed database, `make top-swap` (flow/scripts/swap_eco.tcl): it
swaps the drivers of pins over the slew limit, then cells on setup paths
under 5 ps, to a faster threshold voltage of the same footprint, changing
no wire. On T14 it took setup from -9.4 to +5.4 ps and the slew misses
from 7 to 0 with 13 cells, with hold unchanged at +8.1 ps. T14's sign-off:
SIGNOFF OPEN, 27 passed, open: mutants (tool row) and levels (the
partition's OPEN verdict). Setup func SS +5.4 ps, TT +239.0 ps, FF +352.3
ps; hold FF +8.1 ps, SS +32.6 ps, TT +18.2 ps; worst slew 0.3185 ns; clock
slew 46.0 ps; DRC 0; IR drop 0.780% / 0.854%; power 135.3 mW. The trunk
report, flat timing, target script, scan shift, gate mutants and straddle
rate all pass on it.

Reading T14's global-route hold misses showed a fault in two shared
scripts. `find_timing_paths` gives a path's pins from the endpoint back
to its start; flow/scripts/hold_fix.tcl and flow/scripts/vt_swap.tcl
start their lists again at each clock pin as if the pins ran forward, so
for a path launched by a register they keep the launching clock path
above the last clock gate instead of the data path. At the top the guard
refused every such change (8,356 refusals at T14's global route, 117
endpoints left below 0 ps there), and the route stage's stock hold repair
mended them all (365 buffers). In R6 both scripts met only paths from an
input port, which they read correctly, and R6's clock nets carry only the
tree builder's BUFx24 and ICGx2 LVT cells. The new swap script reads the
pins from the endpoint and stops at the launching register's clock pin.
The two shared scripts were left as R6 and T14 ran them, since changing
either restarts the partition at its route stage and every stage of the
top after it.

They are now mended. flow/scripts/hold_fix.tcl, flow/scripts/vt_swap.tcl
and flow/scripts/swap_eco.tcl read a path's data pins through one
procedure, flow/scripts/data_path.tcl: endpoint first, ending at the
launching register's clock pin. Run R7 (runs/port_route_r7.rst) redid the
partition from its global route on them, 201.6 minutes at 12 threads, and
repeated R6: the same DEF, netlist, LEF and parasitics, the same
sign-off figures (SIGNOFF OPEN, 25 passed, mutants open), and views with
the same lines. Run T15 (runs/top_route_t15.rst), the top of record until T16, was
built from synthesis on them. Its global route mended hold on register
paths with no refusal on a clock net (645 buffers, 72 endpoints left below
0 ps, against T14's 4 buffers, 8,356 refusals and 117 left), so the routed
design entered the ECO at +1.5 ps of hold instead of -13.8 ps, and the
ECO's stock repair placed 128 buffers instead of 365. T15's sign-off:
SIGNOFF OPEN, 27 passed, open: mutants (tool row) and levels. Setup func
SS +6.7 ps, TT +240.2 ps, FF +356.1 ps; hold FF +8.4 ps, SS +32.0 ps, TT
+19.8 ps; worst slew 0.3179 ns; DRC 0; IR drop 0.779% / 0.834%; power
135.3 mW. The trunk report (block-wide skew 95.2 ps slow, 100 allowed),
flat timing (func fast hold +5.7 ps), target script, scan shift, gate
mutants and straddle rate pass on it.

That fault in hold_fix.tcl is mended: the change that was to count only
the buffers that were placed looked each buffer up by the name that it
asked for, but `insert_buffer` adds a number to that name, so the lookup
failed, the script counted no buffer and gave each endpoint one buffer
instead of up to twelve rounds (T15's global route: 645 buffers placed, 0
counted, 72 endpoints left below 0 ps). The script now takes the buffer
that `insert_buffer` returns. Run R8 (runs/port_route_r8.rst) redid the
partition from its global route on it, 190.6 minutes at 12 threads, and
repeated R7 exactly: the same databases, DEF, netlist and LEF, the same
parasitics but for the date, and views with the same lines, since the
partition's ECO places no buffer from hold_fix. Run T16
(runs/top_route_t16.rst), the top of record until T17, was built on R8's views
from the floorplan. Its global route placed 882 hold buffers, counted
them, and left no endpoint below 0 ps. It then entered the route stage's ECO at +4.5 ps of hold (T15
+1.5 ps), whose stock repair placed 24 buffers (T15 128), and the one ECO
round ended with setup met on the extracted wires (+7.6 ps; T15 -13.7 ps
before its swap step). T16's sign-off: SIGNOFF OPEN, 27 passed, open:
mutants (tool row) and levels. Setup func SS +7.6 ps, TT +234.4 ps, FF
+350.1 ps; hold FF +9.0 ps, SS +32.0 ps, TT +16.9 ps; worst slew 0.3173
ns; DRC 0; IR drop 0.784% / 0.855%; power 135.3 mW. The trunk report
(block-wide skew 93.6 ps slow), flat timing (func fast hold +9.0 ps),
target script, scan shift, gate mutants and straddle rate pass on it.

The partition before the change, R5, was signed off (SIGNOFF PASS, 27 of
30 mutants), and the top T13 was built on it. Both are described below as
they ran; their figures hold for the RTL before B3.

R5 was signed off (SIGNOFF PASS, 26 checks). R5 redid
R4 from the clock tree: the tree step repairs the nets behind the test
controls with their case analysis lifted (R4's `test_mode` net ran at 0.385
ns of slew), and the ECO after detailed route repairs hold to a 10 ps
margin in ps. Its thinnest margins are on one path, the input `cfg_enable`
into `enable_core`: setup +0.45 ps at SS and hold +3.6 ps at FF. That
register hangs on the tree builder's subtree of ungated registers, about 40
ps ahead of the latency that the port budget counts from; balancing that
subtree, as the top does, would widen the window in the next partition run.

The top (runs T10 to T13, on R5's views; runs/top_route_t10.rst to
runs/top_route_t13.rst) has the
project's own trunk and spine (flow/fpe_top/trunk.tcl): a trunk buffer
under the SRAM row, a centre buffer, and on each side a repeater and an arm
buffer midway between that side's two partition gates, all SLVT, feeding
the ten regional gates (ICGx5, SLVT); an ungated branch of its own; and the
tree builder confined to the nets below the gates. Leaf clock-gate groups
that straddle an SRAM are split (flow/fpe_top/pre_cts.tcl). The regions and
the ungated branch are brought to the partitions' latency by chains of
delay buffers, first on the tree stage's wire estimate and then again on a
trial global route (flow/fpe_top/balance.tcl). T11 keeps T10's placement,
tree and global route and redoes detailed route with the top's own ECO in
the router's session (flow/fpe_top/eco.tcl): on the extracted wires it
buffers register clock pins over 55 ps of slew, repairs slew, setup (to 15
ps) and hold (to 10 ps), legalises the new cells with the rest locked and
routes the changed nets again, in rounds until the extraction is clean.
Global route's estimate had read the long nets in the strip above the
partitions about 45 ps faster than routed (T10: setup -45.9 ps on 121
endpoints, 214 pins over the slew limit); after two rounds T11 reads setup
+8.1 ps with no slew miss.

Run T12 (runs/top_route_t12.rst) took the top from synthesis again with
the ring inputs' hold counted from 230 ps ahead of the mean ring_clk
arrival, which closes the design review's finding S2 at the top. Its
sign-off came out as T11's, but the trunk report read the block-wide skew
at 100.1 ps against 100 and flat timing read -0.2 ps of hold at the fast
corner. Both had a cause in hold repair. The repair script
(flow/scripts/hold_fix.tcl) walks the whole hold path, which with
propagated clocks runs on through the launching register's clock tree,
and there it had put two buffers below one leaf gate, 25 ps late for its
24 registers (T11 had one). And a partition's timing view holds one arc
per output for both limits, filled from the latest path, so the top read
the boundary paths' hold about 11.5 ps better than flat timing did.

Run T13 (runs/top_route_t13.rst), the top of record on R5, redid T12 from global
route with both hold repairs kept off the clock tree and the partitions'
cell delays derated early to 0.89 (the SDC's 0.95 elsewhere) while hold
is repaired (flow/fpe_top/hold_guard.tcl); the trunk report now counts
hold-repair buffers on clock nets at both levels (T12's database: 2,
failed). The ECO was clean after two rounds. The trunk's targets are met:
the partition pins at 216.3 to 230.5 ps (budget 250), the block-wide
skew at 74.1 ps slow and 90.8 ps fast (target 100), and every gate
enable, the top's 282 leaf gates at +31.3 ps. Hold is met at every mode
and corner, at the top and flat (func fast +7.5 ps).

The top's sign-off run (T13) passes every check but one: SIGNOFF OPEN, 28
passed (the record check is not applicable in a run with `--record`), with
the mutant check open as a tool item (below). Setup passes at every corner
and mode (func SS +4.2 ps on u_bridge.port_select into bridge_data, TT
+212 ps, FF +332 ps), hold too (FF +10.4 ps, SS +39.7, TT +21.6), no pin
over its slew or capacitance limit (worst 0.3152 ns at SS against 0.32),
clock slew 46.6 ps at TT (limit 60), DRC 0 markers (258 rules), LVS by
trace, IR drop 0.713% (VDD) and 0.676% (VSS), power 134.5 mW. Shift mode
passes; the scan ports count from the mean clock arrival and are timed in
function mode. The run with `--record` wrote T13's figures to
runs/signoff.csv.

Two weaknesses stood. The repair script walked the launch clock path; the
guard kept it off the tree at the top, and R5's clock nets carry no repair
cell (0 counted). The change made for R6 to stop the walk at the
launching register's clock pin read the pins in the wrong order (see T14
above). And the top's sign-off times the
partitions by their views, whose single arcs read boundary hold about
11.5 ps better than flat timing; flat timing (`make flat-timing`) is the
check of those paths.

The mutant check of the top stays open as a tool item: three of its six
survivors only hold a clock gate open, which the check's proof would set
aside, but that proof is cut at 20 s of CPU on a design of this size
whatever the patience (tried again with `--only mutants` on T10 and three times on T11's
design, and once on T13's with signoff 1.6d, 518 s: the same 24 of 30, no mutant proved equivalent;
on T14 in `make signoff`, 777 s, and alone with `-j 4`, 806 s, the same). The bench may not reach inside the design, so no
bench test can see them. `make gate-mutants` stands in for that proof: it
runs the bench's runs on the RTL with the three mutants and a control
mutant side by side under one wrapper and compares every output at both
core_clk edges. No output of the three differed in 1,219,838 compares
while their gated clocks ran about 610,000 edges against the RTL's 387,000,
and the control differed 813,114 times (commit f3adafa). This is a simulation on the bench's
stimulus, not a proof.

The bench's mutant survivors were worked through again in run B2
(runs/bench_2.rst): the check's own draw and a second one (`--seed 2`) at
both levels, 30 survivors in all. Two new runs catch two of them:
`receive_edges` (MAC resets stepped across the end of aborted frames, the
counters checked against each other) and `engine_edges` (data unit numbers
that carry out of 32 and 64 bits inside a frame). For the other 28 no legal
stimulus changes an output that the specification defines; the record
gives the reason for each. The bench then had eleven runs (it has twelve
now), and the partition's sign-off run on it was SIGNOFF PASS again, with
the abort-event mutant caught (27 of 30).

Run B4 (runs/bench_4.rst) adds reads to this node to the ring run's cut
cases: a `CTX_READ` or `REG_READ` cut to 1 to 7 words with 0 to 2 idle
cycles, behind which the next read must still come back DONE. They catch a
fault that no other run showed, the `receive_issued` flag of
`fpe_ring_node` held clear out of reset, which repeats a read's bridge
access, so that a read right behind a read cut to 2 or 5 words with no
idle cycle is answered BUSY. The mutant check's scores and survivors at
both levels are unchanged on that bench; R11 and T17 were signed off on
the bench before it, and gate simulation has not run the new cases.

Measuring short frames for one of those survivors showed a weakness of
the engine, which B3 fixed. With three MAC words between frames, 48-byte
frames that start 16 bytes ahead of a data unit boundary were accepted at
10.191 Gb/s of 10.464 offered, because a descriptor slot held one tweak
base and the blocks after the boundary waited for the second unit's tweak
(`make straddle-rate`, tests/straddle_rate). Without a gap, 48-byte frames
read 13.09 Gb/s from either start against 13.60 offered; the throughput
target's workload reads 13.604 Gb/s.

Every open item stands in signoff/pending with its figure.

## Known weaknesses

- The tree stage balances the top's clock on a trial global route that
  read some branches 20 to 28 ps away from the routed wires in T17; the
  block-wide skew is met only after the swap stage's clock-cell swaps
  (91.9 ps slow), and the top's setup margin after them is +3.8 ps.
- flow/fpe_top/balance.tcl reads the SRAM clock pins after the chains
  have changed and adds each chain's change again (runs/top_tree_x8.rst);
  T17 ran with it, and it was left, since a change restarts the top at its
  tree stage.
- The partition's hold margin is thinnest on `cfg_enable` into
  `enable_request` (+1.2 ps at the fast corner in R11), whose register
  sits on the ungated subtree about 25 ps after the mean register arrival
  at the fast corner; widening it needs that subtree balanced at the
  partition's clock tree.
- The partition's route-stage ECO runs a whole detailed route in a round
  that changes nothing (R11's third round, about 30 minutes), and the
  top's route-stage ECO times the port budgets with the SDC of the tree
  stage, which the swap stage then reads again.
- A partition's timing view holds one arc per output for both limits, so
  the top repairs hold with the partitions derated early to 0.89.
- Bench: the update-spacing run reaches the fourth cycle of key-store
  contention only through a ring request whose timing was found by trial;
  a change of ring or key-store latency can move it without notice (the
  assertion in `fpe_ctx_pipe` still checks every pair of updates that the
  bench makes). On the mended RTL every stalled write of the ring run
  ends with the new value, so the other outcome that the interface
  allows is never reached. The bench's ring checker wants word 0 of a
  packet cut after 12 words or fewer forwarded unchanged, which is
  stricter than the interface.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, OpenSTA (`sta`, for flat timing), KLayout's Python module and Python 3. `.ci/run` checks
for them and installs the few Debian packages it calls.

## Test

```
make ci
```

runs `signoff run signoff/fpe_top.toml --only lock,design,bench,mutants,coverage`,
the partition's flow through placement, `signoff run --early` on both
levels, the floorplan checks of both levels, the four-state simulation,
the held-open gate mutants and the straddle rate, in 25 to 35 minutes from
a clean clone with an empty HOME. Further targets:

| Target | What it does |
| --- | --- |
| `make signoff` | both levels to GDS, then `signoff run` on each, the trunk report, flat timing, the target script, scan shift on the final databases, the held-open gate mutants and the straddle rate; prints the time it took |
| `make port-final`, `make top-final` | one level to GDS; `port-cts`, `port-route`, `port-swap`, `top-cts`, `top-grt`, `top-route`, `top-swap` stop earlier |
| `make trunk-report` | clock insertion, skew, gating share, gate enables and hold-repair buffers on clock nets of both levels (tests/trunk_report.tcl, .py) |
| `make flat-timing` | both netlists linked, each copy with the partition's parasitics, every mode and corner (tests/flat_timing.tcl) |
| `make targets-port`, `make targets-top` | utilization, aspect, channels, SLVT share and routing layers (tests/targets.tcl) |
| `make model-test` | reference model against FIPS 197 and IEEE 1619 vectors |
| `make four-state` | four-state simulation of `fpe_top`, control outputs known after reset |
| `make gate-mutants` | the bench on the RTL and on the mutants that hold a clock gate open, side by side, every output compared (tests/gate_mutants) |
| `make straddle-rate` | back-to-back 48-byte frames from and across a data unit boundary, accepted against offered rate (tests/straddle_rate) |
| `make scan-shift-port`, `make scan-shift-top` | shift through every scan chain of the newest database of the level |
| `make check-floorplan`, `make check-floorplan-top` | placed design held to the floorplan targets |
| `make picture-top`, `make picture-final` | layout pictures, drawn by flow/scripts/layout_picture.py |

On R11 and T17, `make signoff` was not run whole: its parts were run one
by one in the same build folder (`make signoff-port
SIGNOFF_PORT_ARGS='--record -j 4'`, then `targets-port` and
`scan-shift-port-final`; `make signoff-top SIGNOFF_TOP_ARGS='--record -j
10'` after the swap stage, 31.6 minutes, with `trunk-report`,
`flat-timing`, `targets-top` and `scan-shift-top-final` beside it), with
the results above. The gate mutants, straddle rate and four-state run
read only the RTL and passed on commit 1595738; they were not run again.

On R8 and T16, `make signoff` was not run whole: its parts were run one
by one in the same build folder (`make signoff-port targets-port
scan-shift-port-final` with `--record`, 55.4 minutes beside the top's
route stage; `make signoff-top SIGNOFF_TOP_ARGS=--record`, 24.0 minutes;
the trunk report, flat timing, target script, scan shift and pictures,
16.5 minutes beside it; gate mutants and straddle rate on the same commit
in another folder), with the results above. The same was done on R7 and
T15.

`make signoff SIGNOFF_TOP_ARGS=--record` ran whole on commit defa4ef with
both levels' stages up to date (R6 and T14), in 2,964 s: SIGNOFF OPEN for
the partition (26 passed, mutants open) and for the top (27 passed,
mutants and levels open), and every own check passed. It ended with
status 1, as it must while a level is OPEN. R6 ran through `make
port-final` at 12 threads; T14 through `make top-final TOP_THREADS=12`,
its route stage run again after the change to one ECO round.
Before the RTL change it ran whole on commit 01d0a25 (R5 and T13), in 3,426 s: SIGNOFF PASS for the partition (27
passed), SIGNOFF OPEN for the top (29 passed, mutants open), and every own
check passed (trunk report, flat timing in both modes at both corners, the
target script at both levels, scan shift at both levels, the held-open gate
mutants). The target then failed, as it must while the top is OPEN: it
reads each level's verdict line and fails unless both say SIGNOFF PASS,
since the signoff command ends with status 0 on SIGNOFF OPEN. An earlier
whole run, on 656c8e6 (R5 and T11), took 2,947 s. R5 ran through `make
port-final`; T13 through `make top-final TOP_THREADS=8` from T12's tree,
whose stages' inputs are unchanged since T12.

On the new bench (commit f3adafa) both levels' `signoff run` were
repeated on the same layouts, the partition first, as the top's power and
levels checks read its report: SIGNOFF PASS for the partition (27 passed,
mutants 27 of 30) and SIGNOFF OPEN for the top (29 passed, mutants open),
in 25 and 32 minutes (run B2).
