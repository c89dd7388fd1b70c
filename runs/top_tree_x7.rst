X7: the top's tree stage on views from the partition's own tree stage
=====================================================================

X7 ran ``make top-cts`` at three threads in a separate folder on the
current RTL, beside R11's route stage, with the partition views written by
flow/scripts/write_views.tcl from R11's ``4_cts.odb`` (its tree and the
repair after it) in place of the final views, to see where the top's
registers and SRAM clock pins fall before T17.

What it reached
---------------

The balance on the trial route::

   balance (routed): partition pins at 210.4 ps on average, target 503.4 ps
   balance (routed): core_clk_ungated_root, 348 registers, 472.9 to 522.0 ps
   balance (routed): u_cg_ctx0.u_icg, 1349 registers, 481.6 to 585.1 ps
   balance (routed): u_cg_ctx3.u_icg, 1349 registers, 465.9 to 522.7 ps
   balance (routed): u_cg_ctx1.u_icg, 1349 registers, 501.9 to 541.8 ps
   balance (routed): u_cg_ctx2.u_icg, 1349 registers, 478.5 to 513.4 ps
   balance (routed): u_cg_keys.u_icg, 1314 registers, 487.0 to 556.6 ps
   balance (routed): u_cg_ring.u_icg, 1312 registers, 495.0 to 509.7 ps
   balance (routed): u_ctx0.ctx_ram.u_sram 75.9 ps short of the floor, 3 delay buffers of 23.4 ps
   (the other six SRAMs 25.1 to 73.4 ps short, 1 to 3 buffers)

The hold repair after the tree then stopped as in X6::

   final |  0 | 8671 | 0 | +0.7% | -254.636 | -39102.637 | u_ring.head_data[15]$_SDFF_PN0_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

A hold miss of 254 ps is close to the partition's own clock insertion
delay (264.8 to 321.7 ps in R8), which suggests that a view written from
the tree stage's database gives the partition's output arcs without it.
The view's arcs were not read to confirm this. Such views serve placement only, as in CI, and the
repair's failure says nothing of the final views, on which T16's repair
passed.

The registers spread over 119.2 ps on this trial route (465.9 to 585.1
ps), more than the 97 ps of X6, and context region 0 alone spans 103.5
ps. The block-wide skew with the SRAM pins, limit 100 ps, is therefore at
risk on T17 from the registers' spread inside the regional subtrees, before
any SRAM pin is counted.

Not done
--------

No later stage ran on X7. The regions' leaf trees were not studied, and
nothing in the flow changed after it.
