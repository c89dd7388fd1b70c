B4: ring reads behind a cut read to this node
==============================================

A fault in ``fpe_ring_node`` passed every run of the bench: the condition
of the ``receive_issued`` register inverted (``if (!rst_n)`` read as
``if (!(!rst_n))``, rtl/fpe_ring_node.sv line 144), which holds the flag
clear whenever the node is out of reset. The node then issues a read's
bridge access again each time the bridge is idle between words 2 and 10 of
the packet. This record gives why the bench missed it, the cases added to
the ring run, and what was run on them. The RTL is unchanged.

Why no run showed it
--------------------

In every request that the bench made, a read's first access went at word
2 and the bridge was idle again three ring_clk cycles later, so the
repeated accesses went at words 5 and 8 and the last was done by word 11,
where the send side takes the answer. A copy of the design with the node
printing each issue (run once on this machine, not committed) gave, in
the ring run, 239 reads at each of words 2, 5 and 8 on the mutated node
and at word 2 alone on the RTL, and the ring run's log was the same on
both but for its wall time; over all twelve runs no read's first access
went at another word. A repeated read returns the same data, so the fault shows only when
a read's first access goes at a word from which a repeat is still in
progress at word 11 (words 3, 4, 6 and 7), which needs the access before
it still in progress when the read's word 2 arrives.

*Interface of suwon-fpe*, "Ring packets", says that a packet cut short by
a new ``start`` is not executed and gets no status, and that in normal
operation every access completes in time and returns DONE. The ring run's
cut cases held a control ``REG_READ`` behind cut writes to this node and
behind a ``CTX_READ`` with ``hop`` 3, but behind no read to this node,
the one kind whose access can begin before the cut, since its data is due
in its own packet.

Change to the bench
-------------------

The ring run's cut cases (``test_ring_cuts`` in tb/fpe_tb.sv) add a
``CTX_READ`` of entry 0x33 of port 1 and a ``REG_READ`` of ``control``,
both to this node, each cut to 1 to 7 words with 0, 1 and 2 idle cycles
before the next request: 42 cases. The five earlier kinds keep the idle
gap that turns with the cut length (35 cases). The read behind each cut
must come back whole, DONE, with ``control`` (5) in its data.

Runs
----

On the RTL of commit 06af3d3 with the changed bench, the ring run alone
(Verilator, the flags of tests/gate_mutants)::

   read behind a cut packet: 77 of 77 cases answered DONE with control
   BENCH PASS

On a copy of the RTL with the one-line fault, the same bench::

   control read behind a CTX_READ cut to 2 words, 0 idle cycles, answered 0002 with data 00000000
   control read behind a CTX_READ cut to 5 words, 0 idle cycles, answered 0002 with data 00000000
   control read behind a REG_READ cut to 2 words, 0 idle cycles, answered 0002 with data 00000000
   control read behind a REG_READ cut to 5 words, 0 idle cycles, answered 0002 with data 00000000
   read behind a cut packet: 73 of 77 cases answered DONE with control
   BENCH FAIL 4 errors

Cut to 2 words, the cut read's access goes in the cycle after its last
word and is in progress when the next request's word 2 arrives, so that
read goes at word 3 and its repeats at 6 and 9. Cut to 5 words, the
mutated node repeats the cut read at word 5, which delays the next read in
the same way. On the RTL both answer DONE.

Sign-off's checks on the changed bench, both levels beside each other at
four cores each, with gate-mutants beside them::

   signoff run signoff/fpe_top.toml --only lock,design,bench,mutants,coverage -j 4
   PASS  bench        20 of 20 items passed, 193 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 209 s
   OPEN  mutants      1 of 2 items passed, 1143 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

   signoff run signoff/fpe_port.toml --only lock,design,bench,mutants,coverage -j 4
   PASS  bench        15 of 15 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 245 s
   OPEN  mutants      1 of 2 items passed, 843 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

   python3 tests/gate_mutants/gate_mutants.py --jobs 4      (what make gate-mutants runs)
   GATE-MUTANTS PASS: 12 bench runs, 1668888 compares, no output of a held-open mutant differs, the control differs

The control draws read 19 of 20 at the top and 15 of 20 in the partition.
The survivors are those of T17 and R11: 13, 16, 22, 23, 28 and 91 at the
top; 4, 11, 14, 20, 25 and, in control, 92, 94, 101, 102 and 103 in the
partition. The top's bench alone (``--only design,bench -j 4``) took 35.5 s of
runs against 35.9 s for the bench before the change; the 40 s above was
read with the other runs beside it.

``.ci/run`` from a clean clone of commit 09787c2 with an empty HOME
ended with status 0 in 33.6 minutes: bench 20 of 20, coverage, the top's
mutant check OPEN on its tool row (526 s), four-state, gate-mutants
(1,668,888 compares) and straddle rate passed, and the partition's flow
through placement, its early sign-off and the floorplan checks of both
levels passed.

Not run
-------

Gate simulation of the new cases: the final netlists of R11 and T17 are
not on this machine and the layouts were not built again, so the sign-off
records of R11 and T17 stand on the bench before this change. The whole
sign-off was not run. The fault is not in the mutant check's draws at
either level, so the scores above do not count it.
