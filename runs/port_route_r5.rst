R5: the partition signed off
============================

R5 ran ``make port-final PORT_THREADS=8`` on the flow of commit c059f97,
which redid the partition from the clock tree stage on R4's placement: the
tree step now repairs the nets behind the test controls with their case
analysis lifted, and the ECO after detailed route reads its hold margin in
ps. Synthesis, floorplan and placement are R4's (their stamps matched).

Flow
----

::

   tree step: 5,193 hold buffers (R4: 5,193); test trees: scan_en 546 buffers, clock_gate_test_enable 34
   global route: 6.1 min, 220 hold buffers
   detailed route: 17,825 violations after the first pass, 0 after the sixth
   eco before (flow's extraction): setup +7.7 ps, hold -1.3 ps; eco: 5 endpoints with hold slack under 10 ps,
     4 hold buffers, 1 cell to a slower threshold, 12 nets routed again (252 violations, 0 after the third pass)
   eco after (flow's extraction): setup -0.9 ps, hold +3.4 ps
   route stage with both detailed routes: 2 h 14 min; make port-final in all: 2 h 28 min

Before its ECO the flow read setup at +7.7 ps and hold at -1.3 ps, both on
one path: the input ``cfg_enable`` through its port buffer and an AND gate
into ``enable_core``. The ECO buffered the port for hold (29 ps at the slow
corner against 12 at the fast one), and the flow's own extraction then read
setup at -0.9 ps there. Sign-off reads the same path at +0.45 ps. The
register ``enable_core`` hangs on the tree builder's subtree of ungated
registers, about 40 ps ahead of the mean latency that the port budget
counts from, so its window is a few ps wide at the budget of 0.8 ns. A
script that swaps cells on such a path to a faster threshold voltage was
tried on a copy of R5's database (not committed): the best swap gave setup
+6.5 ps and hold +1.4 ps in the flow's figures. It was not needed.

Sign-off
--------

``signoff run signoff/fpe_port.toml --record`` on R5's results::

   SIGNOFF PASS fpe_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first run without ``--record`` (stopped after its slack and electrical
checks) failed only on the pending row of the test_mode net, which R5 no
longer needs; both partition rows were removed, and the run with
``--record`` wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - setup, func SS / TT / FF (ps)
     - +1.6 / +60.9 / +86.1
     - +0.45 / +55.6 / +83.4 (cfg_enable to enable_core)
   * - hold, func SS / TT / FF (ps)
     - +29.0 / +11.2 / +0.4
     - +36.4 / +16.7 / +3.6
   * - output setup, output hold (SS, ps)
     - not recorded
     - +11.7, +85.9
   * - shift setup SS / TT / FF (ps)
     - +729 / +818 / +869
     - +730 / +818 / +868
   * - electrical
     - open (test_mode net, 0.385 ns)
     - pass: worst slew 0.283 ns at SS on the clock gates' test enable tree
   * - clock slew (TT), port skew (SS)
     - pass
     - 27.3 ps; 14.9 ps core_clk, 10.4 ps mac_clk
   * - IR drop VDD / VSS
     - 0.389%
     - 0.381% / 0.389%
   * - power (TT, workload)
     - 18.34 mW
     - 18.34 mW
   * - mutants, all / control
     - 86.7%
     - 86.7% / 80%

DRC (258 rules, 0 markers), LVS, routing, gatesim (18 of 18 from four
seeds), equiv, crossings, structure, placement, grid, bench, coverage,
clocks, sdc, constrained and exceptions pass.

The slack on ``cfg_enable`` is the partition's thinnest margin at both
ends (+0.45 ps setup SS, +3.6 ps hold FF). Flat timing at the top replaces
the budget with the real driver; the next partition run should balance the
ungated register subtree to the leaf-gated registers, as the top already
does (flow/fpe_top/balance.tcl), which widens that window.

Own checks
----------

Run by build/checks-R5/run.sh with the commands of signoff.mk and
checks.mk on R5's final database:

- trunk report, partition part: core_clk pin to register 257.7 to 307.4 ps
  at the slow corner (mean 280.7, middle 282.6; the top balances to 287
  from R3), 162.7 to 202.5 ps at the fast corner; mac_clk 214.6 to 234.0
  ps; 440 gate enables met (setup +7.7 ps, hold +149.0 ps).
- target script: TARGETS PASS (utilization 60.9% final, 56,834 logic
  cells, SLVT 3.8%, no signal net above M6).
- scan shift: SCAN-SHIFT PASS, 5 chains, 10,605 flops, 31,820 bits.
