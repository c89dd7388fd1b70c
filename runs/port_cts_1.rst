C1: first clock tree trial of fpe_port
======================================

The placed partition of P2 was taken through the stock clock tree step and
hold repair, to learn what the tree does with 83 clock gates from
synthesis. It stopped in hold repair:

::

   [INFO RSZ-0046] Found 8898 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11002 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree clocked the clock gates at 160 to 185 ps and the ungated flops at
390 to 410 ps, so the gated branches came out about 150 ps early (hold skew
-148 ps on core_clk, -123 ps on mac_clk), and the gate enables missed setup
by 100 to 250 ps. A first attempt with ``scan_en`` and ``test_mode`` free
had also timed every flop through the reset synchronizers' test bypass
(-1.7 ns); that constraint was corrected before this trial.

No clock tree database was written. The next step is the project's own
clock structure: the gated branches balanced against the free ones, and
gate enables from shallow logic next to their gates.
