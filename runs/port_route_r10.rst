R10: the partition on the mended RTL again, stopped in the ECO's third round
============================================================================

R10 runs ``make port-final top-views`` at 12 threads from synthesis on R9's
RTL, scripts and settings, alone on the machine. Every figure up to the
ECO's second round repeats R9's exactly. The detailed route took 75
minutes (five passes of 16, 27, 16, 10 and 2 minutes), and each ECO round
about 33 minutes, almost all of it in a detailed route that goes over the
whole block again for a few dozen nets. The end of the working session
stopped it in the third round's detailed route, so it has no final
database, views or sign-off.

What it reached
---------------

::

   floorplan: 8176.9 um2 of cells, core 80.946 x 194.130 um, utilization 52.0%
   tree step: 3,864 hold buffers; global route: 230 hold buffers, design area 9652 um2
   detailed route: 18,145 violations after the first pass, 2,115, 1,460, 45, 3, 1, 1, 0
   eco before:   setup -12.5 ps, hold -11.9 ps
   eco round 1:  12 cells added, 14 resized or moved, 55 nets routed again
   eco round_1:  setup -0.6 ps, hold -0.6 ps
   eco round 2:  0 cells added, 1 resized or moved, 3 nets routed again
   eco round_2:  setup +4.0 ps, hold -20.7 ps
   eco round 3:  1 cell resized; hold on enable_core$_SDFF_PN0_/D left at -8.8 ps before routing

Cause
-----

The second round's setup repair (10 ps margin) worked on the path from
``cfg_enable`` into ``enable_core``, which had +6.4 ps of setup, and
reached +10.3 ps by removing two buffers::

   2* |       0 |       1 |  ...  |    6.358 | ... | enable_core$_SDFF_PN0_/D
   8* |       2 |       1 |  ...  |   10.313 | ... | enable_core$_SDFF_PN0_/D
   [INFO RSZ-0059] Removed 2 buffers.

Those were the path's hold buffers, so its hold fell to -20.7 ps after
the route, and the third round's hold repair could bring it only to
-8.8 ps before routing.

Fix
---

Both ECO scripts (``flow/scripts/eco.tcl``, ``flow/fpe_top/eco.tcl``) now
repair setup without buffer removal, so a setup repair never takes a hold
buffer out. R11 is the first run with it.

Not done
--------

The rest of the route stage, the threshold swap, fill, GDS, views,
sign-off and the project's own checks on R10 were not run.
