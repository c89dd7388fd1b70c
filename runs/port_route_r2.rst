R2: fpe_port on this pass's flow, from synthesis to sign-off
===========================================================

``make port-final`` from synthesis, with the changes that G1 and the
first try of this run called for:

* The response capture registers (``rsp_*_q``, named ``frame_data_key``
  after flattening) keep their enable in the data path
  (``CLOCK_GATE_EXCLUDE``); G1 and R1 missed setup on their clock gate's
  enable by 85.7 and 88.8 ps.
* A clock gate whose enable is tied high is bypassed at the floorplan, so
  its 384 key schedule registers are timed through placement.
* Scan chains keep the registers of each clock gate together: the tree
  step inserted 5,104 hold buffers, against 8,760 in G1.

The first try, with the response inputs at the common 800 ps budget, left
170 ps inside the partition for an enable that fans out to 347 registers::

   rsp_valid (in) 1162.2 -> _93375__leaf3/ENA 1263.2, required 1137.8   slack -125.3
   frame_data_key[23]/D                                                    slack -123.0

The response is registered beside the partition at the top (edge 6 of the
lookup schedule), so ``rsp_*`` now split the cycle at 500 ps (Interface of
suwon-fpe, Port budgets), and the run was started again from synthesis.

Figures::

   floorplan: 8,175.7 um2 of cells, core 80.946 x 194.130 um, utilization 52.0%
   tree step: setup +1.0 ps after repair; 5,104 hold buffers
   global route: overflow 0; setup +0.4 ps after repair; hold -4.2 ps left on enable_core
                 (cfg_enable, 0 ps minimum input delay) within the 15 ps margin pass
   cell area 9,511 um2 (61%) after global route

Detailed route took 16,913 s on 4 threads and ended with no violation.
The stock antenna pass then stood on the 10,641-pin ``scan_en`` net as in
R1, and the routed database was written from the running router the same
way (57,371 signal nets wired, none open); fill, the final report and GDS
followed, and ``signoff run signoff/fpe_port.toml`` ran every check. The
run does not have the scan enable trees or the kept scan port buffers,
which came after it started.

Sign-off::

   SIGNOFF OPEN fpe_port (not signed off): 20 passed; open: gatesim, rtl, power, ir,
   slack, electrical, record
   setup  func SS +0.2 ps, TT +59.1 ps, FF +87.0 ps; shift SS +721 ps
   hold   func SS +0.5 ps, TT +8.8 ps, FF -1.2 ps (1 endpoint: cfg_enable into enable_core)
   drc 0 (deck on 36 of 180 windows), router violations 0, LVS by trace passes
   clock latency 263 ps, skew 53.9 ps, clock slew 39 ps (slow)
   placed cells 57,451, cell area 9,438 um2, utilization 60.5%
   coverage 100% of lines, 99.7% of branches; mutants 86.7% (control 80%)
   open: gatesim on the final netlist (as in R1), rtl (144 FIFO word registers, as in
         R1), electrical (scan_en slew up to 712 ns; scan_in[4], scan_out[0..3] without
         buffer), power and ir (the workload fails on the final netlist)

``tests/trunk_report.tcl`` at the partition level::

   slow  core_clk 257.5-320.0 ps (skew 62.5), mac_clk 216.8-244.9 ps (skew 28.1)
         gate enables: setup -2.4 ps, hold +134.1 ps (sign-off: the same enable at +0.2 ps)
   fast  core_clk 162.3-216.3 ps, mac_clk 134.1-161.6 ps; enables setup +175.1, hold +59.4

``tests/targets.tcl``: 57,451 logic cells, 60.1% final utilization, SLVT
5.2%, no signal above M6: TARGETS PASS.
