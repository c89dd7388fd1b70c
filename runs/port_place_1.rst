P1: first placement of fpe_port
===============================

The first full-size RTL of the partition was synthesized, its flops were
swapped for scan flops, and it was placed at 52% utilization with a core of
91.3 x 177.1 um. Timing was read at the slow corner after global placement,
without timing repair.

::

   setup core_clk WNS  -207.4 ps  TNS  -89132.7 ps  failing endpoints 1193 of 17088
   setup mac_clk  WNS  2364.9 ps  TNS       0.0 ps  failing endpoints 0 of 3059
   cells 56802, flops 10465, clock gates 80, cell area 8500.0 um2, utilization 52.6%
   SLVT 2917 of 56802 cells, 5.1%

Every failing path was inside the XTS engine. The worst started at the one
direction flop of a round unit's key step, which drove several hundred
loads through three levels of buffers (about 180 ps before the first logic
gate), and ended in the S-box stage registers, the output buffer and the
stored tweak base, at 18 to 19 logic levels.

The engine was changed without a change of function or throughput: one
copy of the direction flop per byte lane and key word, the S-box register
cut moved to after the inverse of the GF(2^4) determinant, a short exit
path for the last round, and the 64-bit data unit increment split in two
halves. Run P2 shows the result.
