B2: survivors of four mutant draws, and two new bench runs
==========================================================

The mutant check draws 30 mutants over all modules and 20 more in control
logic. Beside the check's own draw, a second draw (``--seed 2``) was taken at
both levels on the RTL and bench of commit bbf3cd0, to find what the bench
misses::

   signoff run signoff/fpe_port.toml --only mutants --seed 2     272 s
   PASS  mutants      2 of 2 items passed
   signoff run signoff/fpe_top.toml --only mutants --seed 2      722 s
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

With the partition's own draw (from the sign-off run of R5) and the top's
(518 s, run alone again in this pass), 30 survivors stood: 8 and 6 in the
partition's two draws, 7 and 9 in the top's. Each was worked through on the
RTL against *Interface of suwon-fpe*, and where an output could differ under
legal stimulus a test was written from the specification. Each new test was
built against the draw's mutated design and run with the mutant on and off.

New runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Check
     - Catches
   * - ``receive_edges``
     - 48 tracked 32-byte frames on port 0 ending with an abort code, each
       followed by a 50 ns ``mac_rst_n0`` that steps one core cycle at a
       time across the frame's end, in three passes; one untracked frame
     - abort equals encrypted, decrypted is 0, frames equal encrypted plus
       passed; fails unless some frames were counted and some were not
     - partition draw 1, mutant 0 (the receive gearbox's abort event
       without its reset): 21 abort against 18 encrypted
   * - ``engine_edges``
     - frames on all four ports whose data unit number carries out of its
       low 32 bits and out of all 64 inside the frame, at the descriptor,
       at a tweak reload and after the offset add, each offered twice so
       that both descriptor slots see it
     - every word on ``mac_tx`` against the model, counters and contexts
     - top draw 2, mutant 110 (a descriptor's carry flag cleared while
       idle): 7 errors on port 2

Both runs pass at both levels with no mutant on (0.25 s and 0.8 s of wall
time), with ``+verilator+seed+1`` to ``+3``.

Sign-off on the new bench
-------------------------

Both levels' sign-off runs were repeated on commit f3adafa with the
layouts of R5 and T13 unchanged, the partition first and then the top, as
the top's power and levels checks read the partition's report::

   SIGNOFF PASS fpe_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN fpe_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level, mutants
     - Before (R5 and T13 sign-off)
     - New bench
   * - fpe_port, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90%, bar 85%)
   * - fpe_port, control
     - 16 of 20
     - 16 of 20 (80%, bar 70%)
   * - fpe_top, all
     - 24 of 30
     - 24 of 30 (80%, bar 85%), open as before
   * - fpe_top, control
     - 19 of 20
     - 19 of 20

The top's own draw holds none of the two caught mutants, so its figure is
unchanged. An earlier try ran both levels at once: the top's power check
then read 61.1 mW and its levels check failed, because the partition's
report was being rewritten; run alone with ``--only power,levels,record``
the top read 134.48 mW and passed both. ``make gate-mutants`` on the eleven
runs: GATE-MUTANTS PASS, 1,219,838 compares. CI passed from a clean clone
at f3adafa.

Survivors that stay
-------------------

No legal stimulus makes any of the other 28 change an output in a way
that the specification defines.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Why no test can see it
   * - top 1: 13, 22, 23; top 2: 1, 22
     - a clock gate held open, or its test pin cut from ``test_mode``
     - a held-open gate only costs power; in function mode the test pin is
       low anyway, and the RTL has no scan chains (``make gate-mutants``
       compares every output for 13, 22 and 23)
   * - top 2: 92
     - port 3's MAC hold count never runs down
     - port 3's gate, and with it the context, key and counter gates, stay
       open, which again only costs power
   * - top 1: 17
     - the bridge's ring side enters reset one ``ring_clk`` edge late
     - a request caught in that edge is dropped while the core side is
       still in reset; the interface allows a request in progress at a
       reset to be executed or not, and a read answers BUSY either way; a
       sweep of 90 core resets and 90 ring resets across reads and writes
       gave identical outputs
   * - partition 1: 4; partition 2: 12; top 2: 17
     - a reset synchronizer's first stage without its reset (or stuck at
       1), so the side leaves reset one edge early
     - nothing is accepted in that cycle, and the interface gives the
       release only as "a few cycles after"
   * - partition 1: 11
     - unit 1's round constant for round 2 changed
     - unit 1 only ever runs even rounds in encryption and rounds 12 to 0
       in decryption, and the constant is applied on odd rounds only
   * - partition 1: 92, 98; top 1: 91; top 2: 103
     - a data register array (transmit FIFO words, ``mid_data``,
       ``mid_slot``) holds its value through reset
     - each is read only with its valid flag, which is still reset
   * - partition 1: 14
     - slot 1's overrun flag keeps its value through reset
     - it is read only for a tracked frame's last item, after the lookup
       has written it again
   * - partition 1: 99
     - the parser's header queue count cleared in every cycle
     - the queue never fills, since the gearbox and the FIFO stop the
       parser first, and the port's idle condition has other terms that
       cover it
   * - partition 1: 100
     - the response's LBA register loaded when the response is not valid
     - the key store holds that value from the grant, two cycles ahead of
       the response, so the same value is loaded
   * - partition 2: 97, 98
     - the last item's length written on every word, the high length word
       loaded every cycle
     - the final value is in place three edges before it is read
   * - partition 2: 110; top 1: 16
     - the parser's or the receive gearbox's term left out of the port's
       idle condition
     - those terms differ for at most two cycles, and the idle event needs
       two idle cycles in a row after the receive side has stopped; 60
       trials of a port disabled in a stalled frame gave the same drain
       and status
   * - partition 2: 6
     - the transmit mask for a one-unit item taken for a zero-unit item
     - a one-unit item's bytes past the payload are overwritten by the
       regenerated CRC or never sent
   * - partition 2: 102
     - a one-cycle bubble between transmit items
     - the gearbox still moves two words every three core cycles, far
       above the MAC's rate
   * - top 1: 28
     - a partition's request index without its reset
     - the context pipeline uses it only with the request's valid flag
   * - top 2: 8
     - the counters' gate closes 4 cycles after the last port gate instead
       of 8
     - the last counter event comes at least 34 ns ahead of the gate
       closing
   * - top 2: 19
     - the key store's round-robin prefers port 2 after a grant to port 3
     - the interface leaves the order among requesters free
   * - top 2: 29
     - the parser's frame-ready reads descriptor slot 0 whatever the tail
     - only descriptor prefetch is delayed; back-to-back 16-byte and
       maximum-size frames keep line rate either way

The sweeps and trials named in the table ran once outside the repository,
on benches that reach inside the design, which the bench rules do not
allow; they are not committed.

A weakness found on the way
---------------------------

Measuring back-to-back short frames for mutant 29 showed that the engine
falls behind the link on short frames that cross a data unit boundary. The
measurement is committed as ``make straddle-rate`` (tests/straddle_rate,
the bench's ``straddle_rate`` test, which design.json does not list): 500
back-to-back 48-byte tracked frames a port, with three MAC words between
frames::

   48-byte frames, 10 MAC words each, offered at 10.464 Gb/s with a 3-word gap and 13.603 Gb/s without one
     from a boundary, gap 3: accepted 10.469 Gb/s
     from 16 bytes ahead of a boundary, gap 3: accepted 10.191 Gb/s
     from a boundary, gap 0: accepted 13.094 Gb/s
     from 16 bytes ahead of a boundary, gap 0: accepted 10.191 Gb/s
   STRADDLE-RATE FAIL: frames across a boundary accepted at 10.191 Gb/s of 10.464 offered

A descriptor slot in ``fpe_xts`` holds one tweak base, so the tweak of the
frame's second data unit is encrypted only after the first has been loaded,
and the blocks after the boundary wait for it. The plan's throughput table
covers maximum-size and 16-byte frames, which keep line rate (the workload
run, 13.604 Gb/s). The fix is an RTL change, a second tweak base for each
slot, and with it new runs of both levels from synthesis; it stands in
signoff/pending as ``straddle_rate``.
