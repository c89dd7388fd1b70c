G1: fpe_port through clock tree and global route
================================================

The placed partition (aspect 2.4, core 80.7 x 193.6 um) was taken through
the clock tree, timing and hold repair and global route. Detailed routing
was not run.

Two causes of the C1 failure were found in the tree, not in the balance of
gated against free registers:

* The platform estimates clock wires at 51 ohm/um, against 19 on M5.
  ``set_wire_rc -clock -layer M5`` before the tree moved core registers
  from 305-371 ps to 263-307 ps.
* Each synthesis clock gate sat a whole subtree ahead of its registers
  (154-225 ps against about 290 ps) with no common path, so its enable lost
  the difference and hold paths between its registers and others had no
  pessimism credit::

     _92254_/ENA ... -141.42 (VIOLATED)
     clock network delay 152.8 ps against 202.2 ps, clock reconvergence pessimism 0.0

  ``port_cts.tcl`` splits each gate into copies of at most 24 registers,
  placed at their registers' centroid, and repairs the enable nets. The
  copies are clocked at 199-227 ps, and fast-corner hold failures before
  repair fell from 3,805 to 2,482.

One synthesis gate had its enable tied high. OpenSTA passes no clock
through such a gate, so its 384 S-box registers were untimed at placement:
the placement figures of P2 and of the top's runs leave them out. The tree
step now moves its loads to its clock input (``CTS-0179 No paths found``
before).

::

   core_clk latency to registers  277.0-318.1 ps (slow), skew 41 ps; 173.4-205.1 ps (fast), skew 32 ps
   mac_clk latency to registers   261.5-286.1 ps (slow), skew 25 ps; 163.5-189.6 ps (fast), skew 26 ps
   setup  WNS -85.7 ps, TNS -1256 ps (17 endpoints, slow); +3.5 ps (fast)
   hold   WNS +3.6 ps (slow); -9.3 ps, TNS -689 ps (145 endpoints, fast)
   cells 61,061, cell area 9,870 um2, utilization 63%, SLVT 4.5%
   hold buffers 8,760; global route overflow 0 on every layer

The 17 setup misses are all copies of one gate whose enable comes from an
OR of 347 registers' conditions; the enable needs a register beside the
gate or a shallower path in the RTL. The fast-corner hold misses are led by
the core-side inputs (``rsp_*``, ``cfg_enable``) with a 0 ps minimum input
delay. Most hold buffers sit on scan paths between chain neighbours under
different gates, so stitching chains within each gate's registers should
remove most of them. The MAC inputs, timed from the clock at the pin, meet
hold after repair (worst -165.6 ps before).

Not checked: clock pin slew against the 60 ps typical limit, detailed
routing, and the sign-off command on this database.
