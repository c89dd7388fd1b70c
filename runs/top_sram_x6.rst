X6: SRAM clock pins against the block-wide skew, tree stage trials
=================================================================

The trunk report now counts the seven SRAM clock pins among the core_clk
sinks of the block-wide skew. On T16's figures they stood 66.3 to 108.0
ps ahead of the mean arrival at the top's registers at the slow corner,
with the latest register at 555.2 ps, so the skew over every sink was at
least 108 ps against the specification's 100. X6 ran the top's tree stage
twice on the current RTL with views from a tree built on the placed
partition of run R9 (``PORT_VIEW_STAGE=cts``), beside R9's route stage at
three threads, to see where the SRAM pins fall and what holding them
inside the skew costs.

First trial
-----------

The tree stage of the flow as it was. It ended in the repair after the
tree::

   [INFO RSZ-0046] Found 4960 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8802 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

About 4,960 endpoints are as many as the four partitions' inputs. Views
taken from a tree without repair carry the partitions' internal hold
needs, which the routed partition meets itself, so this failure belongs
to the view stage used here (CI uses it only up to placement) and not to
the design. The trial route of the last balance gave the branches at::

   core_clk_ungated_root  479.2 to 512.7 ps
   u_cg_ctx0              518.2 to 549.3 ps
   u_cg_ctx3              510.9 to 580.4 ps
   u_cg_ctx1              524.9 to 570.5 ps
   u_cg_ctx2              521.6 to 555.1 ps
   u_cg_keys              467.7 to 555.1 ps
   u_cg_ring              489.6 to 504.3 ps

Second trial
------------

flow/fpe_top/balance.tcl then gave each SRAM pin that would stand more
than the limit ahead of the latest register of the block, the regions'
chain changes counted, further delay buffers ahead of its own buffer. The
trial stopped after the balance (the repair was skipped in this folder
only) and global-routed the result once more to read it::

   balance (routed): u_ctx3.ctx_ram.u_sram clock expected at 399.4 ps, floor 512.8 ps (latest register 592.8 ps)
   balance (routed): u_ctx3.ctx_ram.u_sram 113.4 ps short of the floor, 5 delay buffers of 24.8 ps
   (the other six: 34.9 to 82.2 ps short, 2 to 5 buffers)

   top registers 489.4 to 586.4 ps; partition pins 219.6 to 242.5 ps
   SRAM pins 477.2 to 555.7 ps
   SRAM inputs under 0 ps of hold before repair: 0, 84, 220, 222, 16, 232 and 0 of about 265 each

Even with the SRAM pins moved, the registers alone spread over 97 ps on
this route (the context region 3's late tail, ``wait_lba`` and
``wait_length`` at 579 to 586 ps, and the key store's ``dec_ram.wdata`` at
569 ps, against the ``rsp_key`` registers of context regions 0 and 1 at
489 to 493 ps), so the SRAM pins must sit at the early end of the
registers' range. The buffers were counted on placement parasitics and,
rounded up, read 1.1 to 1.3 times slower on the route, which put three
SRAM pins 18 to 43 ps past their floor and cost hold on their inputs.

Fix
---

The flow (commit 1e5a86f) keeps the step with a limit of 85 ps, counts
each buffer at 1.25 times its placement step and rounds the count, and
leaves an SRAM that is under half a buffer short. Every ps by which an
SRAM pin loses its lead is repaired as hold on its inputs. The top run
on R9's views reads the result; the block-wide skew with the SRAM pins
is not yet measured on a routed top.

The trunk report's change was seen to fail on figures like T16's (SRAM
pin at 402 ps, registers 461.6 to 555.2 ps): block-wide skew 153.2 ps,
TRUNK FAIL, status 1; with no SRAM figure it stops with status 2.

Not done
--------

The registers' own spread (97 ps here, 93.6 ps in T16) is left as it is;
it is within 100 ps only just, and the SRAM pins have to sit inside it.
