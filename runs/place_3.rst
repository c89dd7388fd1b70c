P3 and T3: both levels placed from a clean build
================================================

Both levels were rebuilt from an empty build folder with ``make
top-place``, the partition at aspect 2.4. Slow corner, after placement,
before timing repair.

Partition::

   setup core_clk WNS   -41.8 ps  TNS     -41.8 ps  failing endpoints 1 of 17390
   setup mac_clk  WNS  2337.0 ps  TNS       0.0 ps  failing endpoints 0 of 3125
   hold at fast: worst -9.3 ps, scan_in[3] -> frame_data_key[254]$_SDFF_PN0_/SI
   synthesis: 47368 logic cells, 51563 with buffers and ties
   die 82.836 x 195.750 um, core 80.676 x 193.590 um
   cells 49172, flops 10645 (8210 behind clock gates), clock gates 83, cell area 7970.8 um2, utilization 51.0%
   SLVT 2491 of 49172 cells, 5.1%

Top::

   setup core_clk   WNS     41.7 ps  TNS        0.0 ps  failing endpoints 0
   setup mac_clk0   WNS   2343.0 ps  TNS        0.0 ps  failing endpoints 0
   setup ring_clk   WNS   4459.6 ps  TNS        0.0 ps  failing endpoints 0
   top cells 36705 (buffers and inverters 7949, flops and gates 8939), SLVT 4.8%
   top cell area 5882.6 um2, SRAM area 15840.3 um2
   utilization outside the partitions 52.0%
   die 359.856 x 300.240 um

The partition's one miss is its ``req_valid`` output, whose register
drives the request logic inside as well as the pin against an 800 ps
output budget; a separate pin register will take it off. The taller
partition moved the worst internal paths by a few tens of ps against P2.
As in P2, 384 registers behind the gate with a constant enable are left out
of these figures. The floorplan checks of both levels pass (aspect 1.20,
52.0%), and the layout picture in the README is of this run.
