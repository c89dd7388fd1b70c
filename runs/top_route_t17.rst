T17: the top on R11's views, with every mend
============================================

T17 is the top of record. It ran ``make top-final`` at 10 threads from
synthesis on the RTL of commit 1595738 (every mend) and the final views of
the partition R11 (runs/port_route_r11.rst), beside R11's sign-off and the
trial X8 (runs/top_tree_x8.rst).

Stages
------

::

   synthesis 1.9 min, floorplan 0.6 min, global placement 5.0 min
   tree stage 20.5 min: 4,774 hold buffers after the tree
   global route 14.1 min: hold fix 992 endpoints under 15 ps, 1,204 buffers, none left below 0 ps;
                          hold guard: 0 changes on clock nets refused
   detailed route and ECO 68.9 min at 10 threads: 22,731 violations after the first pass, 0 after the eighth
   eco before (flow's extraction): setup -38.4 ps, hold +5.0 ps, 153 pins over the slew limit
   eco round 1: 0 clock buffers, 222 cells added, 105 resized, 584 nets routed again
                (12,406 violations, 0 after the seventh pass)
   after round 1: setup +10.0 ps, hold +10.0 ps, 3 pins over the slew limit
   swap: three INVx1 RVT drivers to LVT (slew 322.5-340.4 ps to 264.6-278.8 ps)

The tree stage's balance on its trial route read the branches within
455.6 to 531.4 ps and put the SRAM clock pins at a floor of 446.4 ps.
The global-route stage's own route read the key store's branch at 457.0
to 555.3 ps and context region 0 at 446.9 to 491.9 ps (the key store's
``stage_tweak`` groups about 28 ps later than the trial route, context
region 0 about 20 ps earlier; X8 gives the same figures).

First sign-off and trunk report
-------------------------------

``make signoff-top SIGNOFF_TOP_ARGS='--record -j 8'`` and ``make
trunk-report`` on the first final database::

   SIGNOFF FAIL fpe_top (not signed off): 24 passed; failed: crossings, slack, clocks; open: mutants, levels
   FAIL  crossings  256 crossings with no entry: u_bridge.request_data (ring_clk) to bridge_data (core_clk);
                    the entry for node_data matches no crossing
   FAIL  slack      hold/func/FF and hold/shift/FF: -3.4 ps, scan_in[24] to u_ring.head_data[13]/SI; 2 of 22,195 endpoints
   FAIL  clocks     port_skew/func/SS/core_clk: 51.8 ps (at most 50), u_keys.stage_tweak[233] at 507 ps, mean 455.2 ps
   setup +10.0 ps SS; DRC, LVS, IR, power and every other check passed
   TRUNK FAIL: core_clk skew block-wide (registers and SRAM clock pins) at slow: 115.2 ps (limit 100);
               fast 88.7 ps; top registers 441.4 to 543.5 ps slow, SRAM pins from 428.3 ps

Causes:

- Crossings: the ring bridge now takes a request's write data at issue
  into ``u_bridge.request_data`` (issue of the stalled write), so the
  crossing into core_clk starts there and no longer at the ring node's
  ``node_data``. The list in signoff/fpe_top.toml now names
  ``u_bridge.request_data`` with the request's opcode and address, held
  on ring_clk until the core side has seen its toggle.
- Hold: the SDC counts the ring_clk inputs from the mean register arrival,
  which it finds when read; the route stage's ECO timed with the SDC
  written at the tree stage, whose reference register stood elsewhere, and
  read this path at +10 ps. Read again on the routed wires, the SDC gives
  sign-off's -3.4 ps and -2.0 ps exactly. The path already holds 27 RVT
  hold buffers; its capture register sits on the slowest leaf of the
  ring_clk register tree.
- Port skew and block-wide skew: the routed arrivals drifted from the
  trial route's, as above.

The swap stage again
--------------------

Without changing a wire, the swap stage (flow/scripts/swap_eco.tcl) now
reads the SDC again on the routed wires before its steps, and ends with
flow/fpe_top/skew_swap.tcl: threshold swaps of clock cells, outside the
trunk and its regional gates, that bring the block-wide window to 92 ps,
the core_clk port registers (the core chains' first and last flops) to
within 33 ps of their mean, and each hold endpoint under 2 ps up by a
faster capture clock. ``make top-final TOP_THREADS=10`` ran the swap stage
again from the route stage's database, then fill, final report and GDS::

   swap before: setup 10.0 ps, hold -3.4 ps (SDC read again), 3 pins over the slew limit
   slew: the same three INVx1 drivers to LVT
   skew swap before: 428.3 to 543.5 ps (115.2), earliest u_ctx0 SRAM clock, latest u_keys.stage_tweak[19]
   13 cells LVT to RVT: chain buffers of context regions 0, 2 and 3, SRAM clock delay buffers,
                        the context region 3 tree root, the key store's register-subtree delay buffer
   skew swap after: 452.5 to 543.5 ps (90.9)
   port registers: 8, mean 503.0 ps, farthest stage_tweak[233] 40.2 ps; the key store's two chain
                   buffers and one leaf buffer to SLVT: within 29.1 ps
   hold: three ring_clk register-tree buffers to SLVT above u_ring.head_data[13] (-3.4 to +4.2 ps),
         one leaf buffer above u_ring.head_data[5] (+5.2 ps)
   skew swap done: window 448.7 to 540.6 ps (91.9), setup 3.8 ps, hold 4.0 ps
   swap after: setup 3.8 ps, tns 0.0 ps, hold 4.0 ps, 0 pins over their slew limit

A prototype of the step on the first final database read the same
figures. The stage's first run stopped on a stale path object in the
hold loop (the endpoints are now taken before any swap) after the skew
and port steps.

Sign-off
--------

``make signoff-top SIGNOFF_TOP_ARGS='--record -j 10'`` (31.6 minutes)::

   SIGNOFF OPEN fpe_top (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 1726 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

- setup: func SS +3.8 ps, TT +239.6 ps, FF +361.3 ps; shift SS
  +3,709.9 ps.
- hold: FF +4.0 ps, SS +36.8 ps, TT +17.8 ps.
- crossings, clocks (port skew and clock slew, 42.2 ps at TT), slack,
  electrical, DRC (0 judged markers), LVS by trace, routing, macros and
  every other check pass; IR drop 1.12% (VDD) and 0.87% (VSS) against
  1.5%; power 134.5 mW at TT on the workload; cell area 7,222.5 um2,
  wire 698,592 um.
- The mutant check: 25 of 30 against the bar of 26, survivors 13, 16, 22,
  23 and 28, and 91 in control, as in the check's run on the RTL of
  commit 1595738 (signoff/pending); levels reads R11's OPEN verdict.

runs/signoff.csv holds both levels' figures from their ``--record`` runs.

Own checks
----------

``make trunk-report`` and then ``make -k flat-timing targets-top
scan-shift-top-final`` on the final database, all passing:

- trunk report: TRUNK PASS. Block-wide skew over registers and SRAM clock
  pins 91.9 ps slow, 86.9 ps fast (limit 100); the top's registers 449.5
  to 540.6 ps slow; partition pins 198.7, 196.6, 192.4 and 193.7 ps (limit
  250); partition pin to register 266.5 to 320.1 ps, skew 53.6 ps; mac_clk
  256.0 ps port to register, skew 25.3 ps slow; SRAM clocks 37.1 to 47.9
  ps slow and 23.8 to 48.9 ps fast ahead of the mean arrival at the top
  registers; gate enables met (partition gates +20.6 ps, regional +342.8
  ps, the top's 307 leaf gates +26.2 ps setup slow); 99.2% of core_clk
  sinks behind a regional gate; no hold-repair buffer on a clock net.
- flat timing: func slow setup +3.8 ps, hold +23.7 ps; func fast hold
  +4.0 ps; shift slow setup +3,704.2 ps, shift fast hold +12.9 ps; no
  failing endpoint in either mode or corner.
- targets: TARGETS PASS (utilization 55.1% final, 45,700 logic cells,
  SLVT 4.2%, aspect 1.20, die 108,562 um2, channels 8.00 um, no signal
  above M7).
- scan shift: SCAN-SHIFT PASS (25 chains, 27,565 bits checked).

The first final database's trunk report read 115.2 ps slow and 88.7 ps
fast block-wide, as above.

Not done
--------

- The gate mutants and the straddle rate were not run again on T17: they
  read the RTL, which is that of commit 1595738, on which both passed
  (signoff/pending, record B3).
- `make signoff` was not run whole; its parts ran one by one as above.
- The drift between the tree stage's trial route and the routed clock
  wires was not mended at its cause (runs/top_tree_x8.rst); the swap
  stage corrects it after routing, with seven clock cells to SLVT and 13
  to RVT.
- The top's IR drop rose from T16's 0.784% to 1.12% (VDD); the cause was
  not studied.
