F1: the top's SRAM row, judged at global route
==============================================

The top had only been placed before (T3). Taken through the clock tree
(run T4, on the partition views of its placed database), its global route
did not converge: after 15 of 30 congestion iterations the report still
held 10,852 overflowing edges, almost all horizontal, in two areas, x = 60
to 120 um and x = 240 to 300 um, from the top of the partitions to the
north edge. The run was stopped.

Diagnosis
---------

The partitions take every layer up to M6, so above them the top has only
M7, which runs north-south. Every east-west wire of the top runs in the
16 um strip between the partitions and the SRAMs, or on M6 above the
SRAMs. Global route of the same placed netlist without the tree, five
congestion iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              777607        255260           32.83%             5 /  1 / 2610
   M3              995546        310282           31.17%             1 /  8 / 806
   M4              764372        302512           39.58%             5 /  0 / 6067
   M5              894391        188275           21.05%             1 /  5 / 198
   M6              725643        320423           44.16%             5 /  0 / 10168
   M7              717714         28766            4.01%             0 /  3 / 76
   Total          4875273       1405518           28.83%            17 / 17 / 19925

The row of the plan put ctx0 and ctx1 face to face across one channel at
x = 34 to 65 um, above partition 0, and ctx2 and ctx3 across one at x =
294 to 325 um, above partition 3. The request and response buses of ports
1 and 2 (about 350 wires each) therefore ran east-west across a
partition's width in the strip, beside the 512-bit key broadcast.

Fix
---

``flow/fpe_top/macro_placement.tcl`` gives each context SRAM a channel of
its own above its own partition as far as the row allows: ctx0 and ctx1 in
MY, ctx2 and ctx3 in R0, enc (MY) and dec (R0) sharing the key store's
channel, twk (R0) facing a narrow channel beside dec. The leftover width is
shared 18 : 27 : 24 : 12 : 27 : 17 among the channels. ctx1's channel now
spans x = 85.6 to 112.4 um (partition 1: 93 to 176 um), ctx2's x = 248.6
to 275.0 um (partition 2: 184 to 267 um).

After
-----

The same netlist, placed again on the new row, global route without the
tree, five congestion iterations::

   M2              781038        241499           30.92%             2 /  0 / 32
   M3              993418        285384           28.73%             0 /  0 /  0
   M4              765769        268446           35.06%             3 /  0 / 72
   M5              894927        118346           13.22%             0 /  0 /  0
   M6              725643        245969           33.90%             1 /  0 / 23
   M7              717714          9155            1.28%             0 /  0 /  0
   Total          4878509       1168799           23.96%             6 /  0 / 127

Overflow fell from 19,925 to 127 edges and demand by 17%. Both runs read
the partition views of the placed partition (4_cts copy), not of a routed
one.
