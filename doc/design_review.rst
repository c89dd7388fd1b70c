Design review
=============

The plan was reviewed by readers who had no part in it and were given only
the requirements and the plan. Each finding below is a case that fails
under the plan as first written, with the change that was made and the
test or run that covers it. Findings R1 to R9 come from the first round,
S1 to S5 from a second reading of the plan, and T1 to T5 from a reading of
the engine's sections after each descriptor slot was given a second tweak
base.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every port disabled, all ten gates close, including the one
       ahead of the gate control and the bridge, so the next ring packet
       is never seen.
     - high
     - Gate control, bridge core side and enable registers on one ungated
       branch balanced to leaf latency; enable registers reset open.
     - bench run ``ring`` (all ports disabled, one re-enabled, traffic);
       trunk report (ungated sinks)
   * - R2
     - A ring write to the contexts of a disabled port meets a stopped
       region and is lost, and that exchange later leaves in clear.
     - high
     - A region runs while a ring request to it is pending; the bridge
       issues the request once the gate is open.
     - bench run ``ring`` (install on a disabled port, enable, check)
   * - R3
     - Enable registers clocked at the gate's own latency sit 400 ps
       from the leaves, beyond the 100 ps skew target.
     - high
     - Enable registers on the ungated branch at leaf latency; the enable
       path keeps about 550 ps.
     - trunk report; gating slack in sign-off timing
   * - R4
     - An update at the lookup cannot add a length known only at the end
       of the frame, so the statistics and overrun check are wrong.
     - high
     - The lookup only reads; a separate update at the end of the frame
       carries offset, length and status.
     - bench runs ``ctx_order`` and ``random``
   * - R5
     - A ring write in the gap of an update's read-modify-write is undone
       by the write-back, so a cleared exchange stays tracked.
     - high
     - One ordered stream of operations per context memory, bypass of the
       newest value, a later ring write replaces a pending update.
     - bench run ``ctx_order`` (write swept around an update, back-to-back
       updates); assertion in ``fpe_ctx_pipe``
   * - R6
     - One side of a FIFO reset alone leaves the other side's pointer, so
       phantom words and mixed frames appear.
     - high
     - Both sides of every crossing reset from both pins through a
       synchronizer on each clock; minimum reset lengths cover the
       crossing.
     - bench run ``resets``
   * - R7
     - Short data frames handled one at a time fall below line rate.
     - medium
     - Header queue so the next lookup and tweak overlap the current
       frame's blocks.
     - bench run ``workload`` (runs of short frames, FIGURE port_gbps)
   * - R8
     - Seven SRAMs of 233 um cannot each have their own pin channel, and
       hold on 1,856 SRAM inputs would take thousands of buffers.
     - medium
     - Each context SRAM faces a channel of its own above its partition,
       enc and dec share the key store's channel (the paired row overflowed
       global route, run F1); SRAM clock pins early through a buffer of
       their own.
     - top after the tree: SRAM clocks 55.6 to 126 ps ahead of their
       earliest input register, no hold miss at SRAM inputs (T4); global
       route overflow 19,925 edges on the paired row, 127 on the new one
       (F1)
   * - R9
     - A throughput figure in bytes reads 13.573 Gb/s for a design with no
       back-pressure and fails the 13.598 limit.
     - medium
     - The figure counts accepted MAC words times 64 bits over at least
       20 us with no gap between offered frames.
     - bench run ``workload``; seen to fail once with the receiving MAC
       throttled
   * - S1
     - Context memories power up random; an entry that looks valid can
       encrypt an untracked exchange with a random key.
     - high
     - After core reset every entry is written with zeros and the port
       accepts nothing until that is done and firmware enables it;
       contexts never survive a core reset.
     - bench runs ``memories`` (every entry reads zero after a core reset)
       and ``ring``; gate-level simulation from random memory contents (not
       run yet)
   * - S2
     - MAC and ring delays counted from the mean register arrival hide an
       input hold miss of about 260 ps behind a 300 ps clock tree.
     - high
     - The partition's MAC ports count their delays from the clock at the
       pin, so hold repair sees the tree and delays the inputs. At the top
       no register runs on a MAC clock. The top's ring inputs count their
       hold from 230 ps ahead of the mean arrival, which covers the ring
       clock tree at every corner, and the outputs lose 230 ps of setup.
     - sign-off timing, hold at the fast corner: partition R5, top T13
   * - S3
     - The ring has no back-pressure, so a request that meets a node in
       reset or busy is lost silently.
     - high
     - Every request gets one answer in its own packet: DONE, BUSY or
       ERROR; firmware repeats a write until DONE; writes are idempotent.
     - bench runs ``ring`` and ``resets``
   * - S4
     - Disabling the last enabled port stops the key store and counters
       while its last frame is still inside.
     - medium
     - A port counts as enabled for the shared regions until its partition
       is idle; the counters run 8 cycles longer.
     - bench run ``ring`` (disable during a maximum-size frame)
   * - S5
     - A MAC reset clears the record that a frame's start has left, so the
       cut frame is never ended.
     - medium
     - The open-frame flag is cleared only when both resets are asserted
       together; after a reset the abort word is sent first.
     - bench run ``resets``
   * - T1
     - The engine text gives a tweak one loop slot per 32 blocks, but a
       16-byte frame at block position 31 encrypts two tweaks for one
       block.
     - medium
     - One slot for each data unit that a frame touches, and one more when
       its last block lies at position 24 to 31.
     - ``make straddle-rate`` (frames that start at position 31)
   * - T2
     - A maximum-size frame at position 21 touches five data units yet
       encrypts six tweaks, which the stated reason (six units when it
       starts late) does not give.
     - low
     - The text gives five or six units (six from position 29) and counts
       the tweak started for a unit that the frame never reaches.
     - bench run ``workload`` (maximum-size frames at line rate)
   * - T3
     - "From block 24 on" read as a count within the frame would start a
       512-byte frame's next tweak at offset 128 only at the boundary, a
       wait of 28 cycles.
     - low
     - The rule counts the block position within the data unit, and applies
       only to a frame that holds no further base.
     - bench runs ``random`` and ``engine_edges`` (frames from any offset)
   * - T4
     - The straddle rates of 10.191 and 10.464 Gb/s count MAC words at
       4.705 ns, where the section's other rates are block and line rates.
     - low
     - The section says that those rates count every 64-bit MAC word
       accepted.
     - ``make straddle-rate``
   * - T5
     - With one entry point an operation at S = 3 takes five trips of six
       cycles, so one completes every 5 cycles, not 14/3.
     - medium
     - ceil(14/S) cycles, 7 at S = 2 and 5 at S = 3.
     - not built: S = 2
