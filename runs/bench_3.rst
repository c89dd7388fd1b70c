B3: a second tweak base for each descriptor slot
================================================

Run B2 found that short frames which cross a data unit boundary are
accepted below the offered rate, because a descriptor slot of ``fpe_xts``
held one tweak base: the tweak of a frame's second data unit was encrypted
only after the first had been loaded into ``fpe_gf_mul``, and the blocks
after the boundary waited about 28 cycles for it. This RTL change after the
freeze has ``make straddle-rate`` as its reason.

Change
------

Each slot now holds two bases, written in the order of issue and loaded in
turn (``issue_entry``, ``arrive_entry`` and ``load_entry`` for each slot),
since tweak results leave the loop in the order in which they entered it.
The unit number steps when a tweak is issued instead of when it is loaded.
A slot asks for a tweak when:

.. list-table::
   :header-rows: 1

   * - Slot
     - Asks when
   * - waiting, or the head frame without a loaded tweak
     - it holds no base, or it holds one and the frame starts at block
       position 24 to 31 of its data unit
   * - head frame running on a loaded tweak
     - it holds no base and its next block lies at position 24 or later

A slot freed while one of its tweaks is in the loop drops that result when
it returns, for each entry as before. The plan's engine and throughput
sections were read again against the requirements by a reader who had no
part in the change (design review, T1 to T5), and its figures and wording
were corrected. flow/scripts/hold_fix.tcl now stops its walk at the
launching register's clock pin, which the partition's next run was to take
(run T13).

Bench
-----

On commit 6d03bfe (the RTL of run R6)::

   signoff run signoff/fpe_top.toml --only lock,design,bench,coverage
   PASS  bench        19 of 19 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 80 s
   figures: bench_port_gbps=13.604

   make straddle-rate
   48-byte frames, 10 MAC words each, offered at 10.464 Gb/s with a 3-word gap and 13.603 Gb/s without one
     from a boundary, gap 3: accepted 10.469 Gb/s
     from 16 bytes ahead of a boundary, gap 3: accepted 10.469 Gb/s
     from a boundary, gap 0: accepted 13.094 Gb/s
     from 16 bytes ahead of a boundary, gap 0: accepted 13.095 Gb/s
   STRADDLE-RATE PASS: frames across a boundary accepted at 10.469 Gb/s of 10.464 offered

   make gate-mutants
   GATE-MUTANTS PASS: 11 bench runs, 1219838 compares, no output of a held-open mutant differs, the control differs

The check now runs in CI and in ``make signoff``, and its pending row is
closed. Without a gap, 48-byte frames still read 13.09 Gb/s against 13.60
offered from either start; the throughput target's workload reads 13.604.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before (R5, T13)
     - This RTL
   * - fpe_port, all
     - 27 of 30 (90%)
     - 25 of 30 (83.3%, bar 85%), 242 s
   * - fpe_port, control
     - 16 of 20
     - 15 of 20 (2 others proved equivalent)
   * - fpe_top, all
     - 24 of 30
     - 24 of 30, the same mutants and survivors, 475 s
   * - fpe_top, control
     - 19 of 20
     - 19 of 20

The new sites in ``fpe_xts`` moved two of the partition's draws. Survivors
4, 11 and 14 are those of R5's draw, with the reasons in record B2. The two
new ones:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test can see it
   * - 20
     - the parser's ``slot_tag`` keeps its value through reset
     - each slot's tag is written with the header that fills the slot,
       before any request reads it
   * - 25
     - slot 1's test for holding no base reads slot 0's second entry in
       place of its own first
     - only the time at which slot 1 asks for a tweak changes. It asks
       early, which encrypts a tweak that is never used, or it waits until
       slot 0's frame is done. Neither changes any data, and the head slot
       always wins the loop, so nothing deadlocks. Slot 1's frames then
       take one tweak latency after the frame before them, 23 + 14n cycles
       for a pair of n-block frames against (18.8n + 37.6) ns on the link,
       so every port keeps line rate

For mutant 25, the bench was built against the draw's mutated design
(outside the repository) and ``straddle_rate`` run with 48-byte frames
from and across a boundary, with gaps of 0 and 3 words, and with 16- and
32-byte frames from position 31: every rate was the same as without the
mutant. The sequential proofs that would replace a mutant that changes no
output ran for all ten survivors of both draws and were cut at 20 s of CPU
by the check's prlimit, leaving empty logs, as at the top. The partition's
mutant check therefore stands open under a tool row
(``fpe_port:mutants``).

Not run
-------

The top's second draw (``--seed 2``) was not taken again on this RTL.
