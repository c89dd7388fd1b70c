X8: leaf groups and a second balance pass on the tree stage's trial route
=========================================================================

X8 ran ``make top-grt`` at three threads in a separate folder, from T17's
global placement (its stage outputs copied with their stamps) on R11's
final views, beside T17's route stage, with a changed
flow/fpe_top/balance.tcl that was not kept:

- every arrival read once, right after the trial global route, before the
  balance changes the netlist;
- leaf groups (nets that drive only register clock pins) standing more
  than 60 ps ahead of their branch's latest register get delay buffers
  ahead of their driver, before the chains centre the branches;
- two passes, the second on the trial route as incrementally routed after
  the first, and a third reading as a check.

Its first attempt stopped on a Tcl error in the changed script (a sum
written inside ``expr``), after 26.7 minutes of tree stage.

What it read
------------

Pass 1 equals T17's balance (the same placement and trial route), but for
the SRAM clock pins of the branches whose chain lost a buffer::

   T17, as run:  u_ctx0 SRAM clock expected at 393.7 ps, u_ctx1 at 399.3 ps
   X8 pass 1:    u_ctx0 SRAM clock expected at 415.5 ps, u_ctx1 at 421.0 ps

flow/fpe_top/balance.tcl, as T17 ran it, reads the SRAM pins after the
chains have changed and adds each chain's change again, so it counts the
change of context regions 0 and 1 (one buffer, 22 ps) twice. In T17 this
put those two SRAM pins a buffer further from the floor than they were;
it was left as it is (see Not done).

One leaf group stood more than 60 ps ahead of its branch's latest
register, and its count rounded to no buffer. The second pass read
context region 0 at 466.9 to 512.1 ps after its chain change (estimated at
465.3 to 510.5), and the check reported every branch within 455.6 to
530.8 ps and the SRAM pins from 437.1 ps: 93.7 ps over every sink on the
trial route.

The global-route stage's own route then read::

   u_cg_keys.u_icg  461.0 to 553.5 ps   (T17: 457.0 to 555.3)
   u_cg_ctx0.u_icg  457.6 to 501.7 ps   (T17: 446.9 to 491.9)
   other branches and the partition pins within 2 ps of T17's

Diagnosis
---------

The key store's ``stage_tweak`` registers, 180 of them behind leaf gates one
buffer level deeper in the ``keys_clk`` tree than the rest of the region,
read about 527 ps on the tree stage's trial route and 553 to 555 ps on
the global-route stage's route in both T17 and X8. The incremental trial
route after each pass keeps the wires of every net that the balance did
not touch, so a second pass cannot see that drift. The drift arises
after the balance (its repair, legalisation and the stage's own route on
a fuller design); the cause inside those steps was not isolated.

Not done
--------

The changed balance was not kept and no later stage ran on X8. The
double count of a chain's change for the SRAM pins stays in
flow/fpe_top/balance.tcl as T17 ran it, since a change there starts the
top again from its tree stage; T17 corrects the pins on the routed wires
instead (runs/top_route_t17.rst).
