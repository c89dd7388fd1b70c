T1 and T2: first placements of fpe_top
======================================

The top was synthesized with the partition as a hard macro (its abstract
and Liberty written from a copy of the placed partition with a clock tree
built, one corner a session), floorplanned with the SRAM row along the
north edge and the four partitions along the south edge, and placed.

T1 used the partition of P2 (91.9 x 176.3 um):

::

   die 400.03 x 277.56 um (1.44), utilization outside the partitions 51.1%
   core_clk WNS -119.3 ps, TNS -267.2 ps (5 endpoints)
   mac_clk0-3 WNS +2399 ps, ring_clk WNS +4449 ps

Four partitions and three 8 um channels make the die 400 um wide, and the
SRAM row with the top's own cells needs only about 100 um above the
partitions, so the die could not be both 1.2 times as wide as tall and at
52% utilization. The floorplan check failed on the aspect.

T2 was the same top with a partition of aspect 2.4 (about 82 x 195 um):

::

   die 358.56 x 299.16 um (1.20), utilization outside the partitions 52.1%
   core_clk WNS -11.7 ps, TNS -13.3 ps (2 endpoints)

The worst paths in both ran from the ring bridge's request register through
the key store to the tweak SRAM's ``ce_in``, and from a context pipeline to
the key store's slot register, about 20 cells. The top's own cells were
37,018 (8,263 buffers and inverters, 8,939 flops and clock gates) against
the estimate of 15,000, with 4.8% SLVT.
