R11: the partition with every mend, from synthesis
==================================================

R11 runs ``make port-final top-views`` at 12 threads from synthesis on the
RTL of commit 1595738, which adds the port enable handshake
(``enable_request`` registers ``cfg_enable``; ``enable_core`` changes only
once the MAC side has answered) to the four mends of R9, with both ECO
scripts repairing setup without buffer removal (commit 542f8a1). X7 ran
beside it at three threads during the route stage.

Figures
-------

::

   floorplan: 8174.6 um2 of cells, core 80.946 x 194.130 um, utilization 52.0%   (R9: 8176.9 um2)
   tree step: 5,367 hold buffers (R9: 3,864)
   global route: setup +0.8 ps after repair, 204 hold buffers; enable_request left at -6.5 ps against the 15 ps margin
   detailed route: 17,824 violations after the first pass, 2,053, 1,370, 18, 0 (R9: 18,145, 2,115, 1,460)
   eco before:   setup +6.1 ps, hold -2.3 ps (extracted)
   eco round 1:  0 endpoints short of setup, 7 with hold slack under 10 ps; 6 cells added, 4 resized or moved, 22 nets routed again
   eco round_1:  setup +10.2 ps, hold -0.5 ps
   eco round 2:  1 hold buffer, 4 nets routed again; round_2: setup +10.2 ps, hold -0.5 ps
   eco round 3:  0 cells added, 0 resized or moved, 0 nets; its detailed route ran all the same

Without buffer removal the setup repair no longer fought the hold repair
(R10's round 2 left -20.7 ps), but the route stage ended with hold at
-0.5 ps on one endpoint.

The hold miss
-------------

The one endpoint below 0 ps is the register that takes ``cfg_enable``::

   v cfg_enable (in)                                 160.9
   v hold10505/Y (BUFx2_ASAP7_75t_R)       12.1      173.0
   v input17/Y (BUFx2_ASAP7_75t_R)         11.6      184.7
   v _91553_/Y (AND2x2_ASAP7_75t_R)        15.2      199.9
   ^ enable_request$_SDFF_PN0_/CLK                   185.9 (+10.0 uncertainty, +5.1 hold)
   slack (VIOLATED)                                   -0.5   fast corner

   setup at the slow corner: launch 292.7 ps, capture clock 253.3 ps, slack +14.4 ps

The port budget counts from the mean register arrival, which is 160.4 ps
at the fast corner and 292.7 ps at the slow one, while ``enable_request``
sits on the ungated subtree (``core_clk_regs``), 25.5 ps after that mean
at the fast corner and 39.4 ps before it at the slow one. Every cell of
the path is already of the slowest threshold voltage and the smallest
size, and a further buffer costs about 29 ps of setup at the slow corner
against 14.4 ps of slack.

The swap step
-------------

A probe on the routed database read the endpoint for each other cell
that fits the path (one cell changed at a time, the route stage's
extraction)::

   enable_request register SDFHx1 LVT (as routed)   hold -0.49   setup 14.44
   register SDFHx1 SLVT                             hold +0.72   setup 18.36
   register SDFHx1 RVT                              hold +1.39   setup  5.11
   register SDFHx4 RVT                              hold +4.98   setup -2.54
   _91553_ AND2x6 RVT                               hold +0.36   setup 11.59
   hold10505 or input17 BUFx4 RVT                   hold +4.4 to +4.6, setup +2.0 to +2.4

Only a threshold swap keeps the footprint, so that no wire changes. The
swap step (flow/scripts/vt_swap.tcl, commit effff70) now takes a register
left below 0 ps hold to a faster threshold where the endpoint's hold
rises and neither the design's worst hold nor its worst setup falls; the
stage was run again from the route stage's database::

   swap before: setup 10.2 ps, tns 0.0 ps, hold -0.5 ps
   swap: enable_request$_SDFF_PN0_ to SDFHx1_ASAP7_75t_SL, enable_request$_SDFF_PN0_/D hold -0.5 to 0.7 ps
   swap after: setup 10.2 ps, tns 0.0 ps, hold 0.7 ps, 0 cells swapped

The final stage and the top's views were then written again from it.

Sign-off
--------

``make signoff-port SIGNOFF_PORT_ARGS='--record -j 4'`` on the final
database (2,121 s for the mutant check's end, beside the top T17's first
stages), then ``make targets-port scan-shift-port-final``::

   SIGNOFF OPEN fpe_port (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 2121 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

- setup, func: SS +10.2 ps (u_xts unit 1 S-box 4 ``determinant_inverse_q[1]``
  into unit 0 S-box 1 ``data_in[4]``), TT +62.6 ps, FF +86.5 ps; shift SS
  +732.7 ps.
- hold: FF +1.2 ps (cfg_enable into ``enable_request``), SS +25.1 ps,
  TT +9.7 ps.
- DRC 0, LVS by trace, IR drop 0.43% (VDD) and 0.49% (VSS) against 0.5%,
  power 18.31 mW at TT on the workload, cell area 9,568.2 um2.
- The mutant check: the same five survivors as R6 to R8, on the same
  sites (4, 11, 14, 20 and 25), 25 of 30 against the bar of 26, open
  under its tool row; in control 15 caught, 2
  proved equivalent and 5 survived (92, 94, 101, 102, 103).
- TARGETS PASS (utilization 60.9% final, 57,858 logic cells, SLVT 4.9%,
  no signal above M6) and SCAN-SHIFT PASS (5 chains, 10,876 flops, 32,633
  bits checked).

Not done
--------

- The route stage's third ECO round found nothing to change and still
  ran a whole detailed route (about 30 minutes); flow/scripts/eco.tcl
  does not stop after a round that changes nothing. It was left as it is,
  since a change to it starts the route stage again.
- The cause of the hold window on ``cfg_enable`` (its register on the
  ungated subtree, 25.5 ps after the mean register arrival at the fast
  corner) was not changed; the register's threshold closes it by 1.2 ps
  at sign-off.
