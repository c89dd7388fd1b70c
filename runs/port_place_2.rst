P2: fpe_port placed after the engine's timing changes
=====================================================

Same flow as P1, with the changed XTS engine. The core is sized from the
cell area after the scan swap (52.0% at the floorplan) with a height of
1.94 times the width. Timing after detailed placement, slow corner, before
repair:

::

   setup core_clk WNS    14.0 ps  TNS       0.0 ps  failing endpoints 0 of 17373
   setup mac_clk  WNS  2336.0 ps  TNS       0.0 ps  failing endpoints 0 of 3125
   hold at fast: worst -8.8 ps, scan_in[3] -> u_parser.rsp_lba_q[7]$_SDFF_PN0_/SI
   synthesis: 47206 logic cells, 51505 with buffers and ties
   die 91.854 x 176.310 um, core 89.694 x 174.150 um
   cells 49157, flops 10645 (8210 behind clock gates), clock gates 83, cell area 7973.2 um2, utilization 51.0%
   SLVT 2645 of 49157 cells, 5.4%

These figures leave out 384 S-box registers behind a clock gate whose
enable synthesis tied high, since OpenSTA passes no clock through such a
gate (found in run G1). The worst path, +14.0 ps at 17 levels, runs from a determinant register of
one round unit's S-box to the next unit's S-box input. The margin is small,
and repeated runs of nearly the same RTL moved slack by 15 to 60 ps.

The partition is 47,206 logic cells against the estimate of 27,000. At the
sizing parameter's smaller setting (two round units) the XTS engine alone
is about 36,000 cells: its 40 combined S-boxes and the 4,400 flops that
carry each operation's state, key state and tweak. S stays at 2, the
setting nearest the estimate.

Run T1 then showed that a partition of this outline makes the top 1.44
times as wide as tall. The partition's aspect was set to 2.4 for the next
runs.
