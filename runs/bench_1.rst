B1: first passing bench run
===========================

``signoff run signoff/fpe_top.toml --only design,bench`` on the whole RTL:

::

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 56 s
   figures: bench_port_gbps=13.604

Before this run, five of the eight runs stopped with the port hung: the
XTS engine took the next frame's descriptor while the previous frame's
blocks still entered the loop, started the frame below block 24 and never
issued its tweak. The engine now issues the tweak of a frame that waits
without one at once.

The workload run offers a word in every MAC cycle on all four ports for
24 us, and the lowest port reads 13.604 Gb/s against the limit of 13.598.
With the bench's receiving MAC throttled (``+tx_throttle=10``) the same
run reads 12.302 Gb/s and fails, as it must.
