R9: the partition on the mended RTL, from synthesis
===================================================

R9 runs ``make port-final top-views`` at 12 threads from synthesis on the
RTL with the CRC field in IEEE 802.3 byte order (``fpe_mac_rx``,
``fpe_mac_tx``) and the receive gearbox spacing updates four cycles apart
(``fpe_rx_gearbox``); the partition's scripts and settings are R8's. It
was stopped by the end of the working session in its route stage, during
the ECO's second round, so it has no final database, views or sign-off.

What it reached
---------------

::

   floorplan: 8176.9 um2 of cells, core 80.946 x 194.130 um, utilization 52.0%   (R8: 8184.6 um2, 81.000 x 194.400 um)
   tree step: 3,864 hold buffers; scan_en tree 546 buffers, clock_gate_test_enable 34
   global route: setup -0.9 ps after repair, hold within 15 ps margin but for enable_core (-13.9 ps against it), 230 hold buffers
   detailed route: 18,145 violations after the first pass, 1,460 after the third
   eco before:   setup -12.5 ps (TNS -58.2 ps), hold -11.9 ps
   eco round 1:  11 endpoints short of setup, 8 with hold slack under 10 ps; 12 cells added, 14 resized or moved, 55 nets routed again
   eco round_1:  setup -0.6 ps, hold -0.6 ps
   eco round 2:  1 endpoint short of setup, 2 with hold slack under 10 ps

The first detailed route took longer than R8's (its first four passes
38, 51 and 38 minutes, and more), since two runs of the top's tree stage
(trial X6) and the bench ran beside it. The route stage restarted at 01:51
and had not ended by 06:20.

Not done
--------

The ECO's third round, the threshold swap, fill, GDS, the views, sign-off
and the project's own checks on R9 were not run. The top on R9 (T17) was
not started. R8 stays the partition of record, on the RTL before the
mends.
