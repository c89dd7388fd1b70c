R6: the partition with two tweak bases for each descriptor slot
===============================================================

R6 ran ``make port-final PORT_THREADS=12`` from synthesis on the RTL of
record B3 (a second tweak base for each descriptor slot of ``fpe_xts``),
with flow/scripts/hold_fix.tcl stopping its walk at the launching
register's clock pin. At 52% the floorplan grew with the cells:

::

   floorplan: 8184.6 um2 of cells, core 81.000 x 194.400 um, utilization 52.0%   (R5: 8009.2 um2, 80.136 x 192.240 um)
   tree step: 5,212 hold buffers (R5: 5,193); scan_en tree 546 buffers, clock_gate_test_enable 34
   global route: setup +0.1 ps after repair, hold -3.4 ps on enable_core within the 15 ps margin, 229 hold buffers

First try
---------

The first try's route stage repaired hold alone after detailed route, as
R5's did, and read setup at -9.1 ps on the routed wires, on the four
enables of the clock gate ``_91559_`` (tns -27.7 ps)::

   rsp_valid (in)                        799.9   input budget 500 ps from the mean arrival
   input440/Y    BUFx2_ASAP7_75t_L       839.1
   _51307_/Y     INVx8_ASAP7_75t_L       862.8   fanout 39
   place4792/Y   BUFx10_ASAP7_75t_L      931.2   fanout 102, 87.4 fF
   _51310_/A     NAND2x1_ASAP7_75t_SL   1003.8   72.6 ps of wire, slew 225.7 ps
   _91559__leaf1/ENA ICGx2_ASAP7_75t_L  1107.9   required 1098.8 (gate clock 185.6 ps)

The gate sits 113 ps ahead of the mean register arrival that the budget
counts from, and global route had read the same path at +0.1 ps. The try
was stopped in the ECO's detailed route, since its result could not pass.

Route stage ECO
---------------

flow/scripts/eco.tcl now repairs setup to 10 ps and then hold, in up to
three rounds in the router's session, as the top's ECO does. On this path
it did not converge::

   eco before:   setup -9.1 ps,  hold -0.1 ps
   round 1:      1 cell sized up, 1 hold buffer, 1 cell to a slower threshold, 7 nets routed again
   eco round_1:  setup -11.6 ps, hold +2.1 ps
   round 2:      1 cell to a faster threshold (estimate +10.2 ps), 3 nets routed again
   eco round_2:  setup +10.2 ps, hold +2.1 ps
   round 3:      nothing left that the repair could mend (enable_core at +2.1 ps of hold), 0 nets,
                 but a detailed route over the whole design all the same (about 20 minutes)

The resizer estimates every net of a cell that it changes from global
route, and that estimate reads the 73 ps wire about 20 ps faster than its
extraction, so the first round's repair looked sufficient and was not.
The threshold swap of the second round changed no wire, and its estimate
held. A round that changes nothing still runs detailed route; the script
was left as it ran, so that the route stage's stamp matches R6.

Threshold swap
--------------

A new step after the route stage, flow/scripts/vt_swap.tcl (``make
port-swap``), takes the routed database and the ECO's last extraction,
and for each endpoint below 5 ps swaps one cell of its data path to a
faster threshold voltage, the one that gains the endpoint most while the
worst hold and the total negative slack stay no worse, in rounds. A swap
keeps the footprint and pins, so no wire changes and the extracted
parasitics stay valid. On the first try's routed database it swapped
``place4792`` and ``input440`` to SLVT: setup -9.1 to +12.8 ps, hold
unchanged. On R6 it had nothing to do::

   swap before: setup 10.2 ps, tns 0.0 ps, hold 2.1 ps
   swap after: setup 10.2 ps, tns 0.0 ps, hold 2.1 ps, 0 cells swapped

The route stage took 3 h 21 min on 12 threads, of which the three ECO
rounds took about 1 h 45 min.

Sign-off
--------

``signoff run signoff/fpe_port.toml --record`` on R6's results (737 s)::

   SIGNOFF OPEN fpe_port (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - setup, func SS / TT / FF (ps)
     - +0.45 / +55.6 / +83.4
     - +11.1 / +60.3 / +84.7 (cfg_enable to enable_core)
   * - hold, func SS / TT / FF (ps)
     - +36.4 / +16.7 / +3.6
     - +32.6 / +12.2 / +1.5 (cfg_enable to enable_core)
   * - output setup, output hold (SS, ps)
     - +11.7, +85.9
     - +16.4, +67.8
   * - shift setup SS / TT / FF (ps)
     - +730 / +818 / +868
     - +734 / +820 / +867
   * - electrical, worst slew
     - 0.283 ns (SS)
     - 0.3161 ns (FF, ``_62301_/A2``, limit 0.32)
   * - clock slew (TT), port skew (SS)
     - 27.3 ps; 14.9 ps, 10.4 ps
     - 40.4 ps; 16.7 ps core_clk, 20.2 ps mac_clk
   * - IR drop VDD / VSS (limit 0.5%)
     - 0.381% / 0.389%
     - 0.458% / 0.404%
   * - power (TT, workload)
     - 18.34 mW
     - 18.53 mW
   * - cells placed, cell area, utilization
     - 56,834 logic cells, 9,381 um2, 60.9%
     - 57,924, 9,590 um2, 61.4%
   * - mutants, all / control
     - 90% / 80% (27 and 16 of 20)
     - 83.3% / 75% (25 of 30, 15 of 20), open under a tool row

DRC (258 rules, 0 markers), LVS by trace, routing, gatesim (22 of 22 from
four seeds, the synthesized and the final netlist), equiv, crossings,
structure, placement, grid, bench, coverage (100% of lines, 99.7% of
branches), clocks, sdc, constrained, exceptions and rtl pass. The mutant
check draws from the new RTL, and its survivors are those of record B3.

Hold at the fast corner on ``cfg_enable`` is thinner than R5's (+1.5 ps
against +3.6). The ECO's hold repair could not reach its 10 ps margin
there: every buffer or slower cell on that path broke setup at the slow
corner. The register hangs on the ungated subtree about 40 ps ahead of the
latency that the port budget counts from, as in R5, and balancing that
subtree stays the fix for the window. Flat timing at the top replaces the
budget with the real driver.

Own checks
----------

On R6's final database, with the commands of signoff.mk:

- ``make targets-port``: TARGETS PASS (utilization 60.9% as the plan
  defines it, 57,924 logic cells, SLVT 4.6%, no signal net above M6).
- ``make scan-shift-port-final``: SCAN-SHIFT PASS, 5 chains, 10,873 flops,
  32,624 bits.
- trunk report, partition part (tests/trunk_report.tcl, both corners):
  core_clk pin to register 264.8 to 321.7 ps at the slow corner (mean
  299.1; R5 257.7 to 307.4), 166.4 to 217.9 ps at the fast corner; mac_clk
  198.3 to 237.0 ps; 456 gate enables met (setup +15.2 ps, hold +148.6 ps);
  no hold-repair cell on a clock net. The top's regions are now balanced to
  293 ps, the middle of the slow range (flow/fpe_top/config.mk).

Not run: the top on R6's views (run T14 was started after this record and
had not finished), and with it flat timing and the trunk report across
both levels.
