T4 and T5: the top through its clock tree and global route
==========================================================

T4: the tree, SRAM clocks and a route that did not converge
------------------------------------------------------------

The placed top of T3 (views of the partition's placed database, 4_cts
copy) was taken through the tree. The stock hookup of the SRAM clock pins,
onto the net ahead of the leaf buffer of the register behind ``addr_in[0]``,
missed hold by 176 ps at the slow corner and 211 ps at the fast one on the
context SRAMs' data inputs, and hold repair stopped at its buffer limit
(``RSZ-0060 Max buffer count reached`` after 8,344 buffers)::

   u_ctx3.buffer_data[228] -> u_ctx3.ctx_ram.u_sram/wd_in[228]   -211.4 (fast)
   clock at the SRAM pin 596.1 ps, 197.2 ps of it on the last wire (slew 445 ps)

The address register sat on the gate's directly clocked branch, which the
tree builder had delayed with four buffers to balance it against the
branches behind synthesis gates, and the last wire crossed the region.
``post_cts.tcl`` now gives each SRAM a clock buffer of its own beside the
pin, fed from the tree path of its earliest input register behind the
same regional gate, at the first net that clocks the pin at least 50 ps
ahead (R8). On the same tree::

   u_ctx3 SRAM clocked 72.4 ps ahead of its earliest input register; wd_in[214] hold +14.2 ps (fast)
   leads of the seven SRAMs 55.6 to 125.6 ps

With that fix the tree step met setup (+2.5 ps) and hold (6,720 buffers),
but global route did not converge: see F1 (``top_floorplan_f1``).

T5: the new SRAM row, through global route
------------------------------------------

Synthesis of the current top, the SRAM row of F1, the views of run R1's
global-route database (placement parasitics), through the tree and global
route on 8 threads::

   tree step: setup +0.9 ps after repair; hold repaired to the 15 ps margin with 3,538 buffers
   global route: 15 congestion iterations, overflow 31 edges (M2 5, M4 15, M6 11), 4,035 s
   repair_design after global route: 270 buffers in 146 nets, 300 s
   its incremental global route, after 2 h 50 min of the stage:
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stock stage allows congestion only in its first global route; the
incremental routes after repair_design and repair_timing stop on it. The
top needs a global route that ends with no overflow (or the stage's
repairs left out), before detailed route can start.

The views of R1's final database give the partition's core clock
272.2 ps of slow-corner insertion against 340.2 ps in the global-route
views that T5's tree was balanced to, so the top's registers stand about
68 ps late against the partitions' in T5. The make flow writes the views
from the routed partition before the top's floorplan (``top-views``),
which T5 could not wait for.
