Specification of suwon-fpe
==========================

suwon-fpe is the frame encryption engine of a 16-port 16GFC storage
encryption switch. One block serves four ports. Frames that the MACs
redirect to it are parsed, and the payloads of tracked exchanges are
encrypted (writes) or decrypted (reads) with XTS-AES-256 under the key of
the exchange's LUN. Every other frame passes unchanged. Firmware installs
contexts and keys over a ring that joins the four blocks of the switch.
The block is built in ASAP7 at 1.0 GHz. What is seen at the ports and in
the registers is specified in *Interface of suwon-fpe*.

Levels and units
----------------

The block has two levels. The partition ``fpe_port`` holds everything that
one MAC port needs and is hardened once and placed four times, as
``u_port0`` to ``u_port3`` along the south edge. The top ``fpe_top`` holds
the context pipelines, the key store, the ring node with the counters, the
core clock trunk with its regional gates, and all seven SRAM macros along
the north edge.

.. list-table:: Units of the partition
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``fpe_mac_rx``
     - mac_clk
     - pin registers, CRC-32 check, receive FIFO write
   * - ``fpe_afifo``
     - both
     - asynchronous FIFO of 16 words, Gray pointers through ``fpe_sync``
   * - ``fpe_parser``
     - core_clk
     - header fields, frame class, lookup and update requests, offset and
       length checks, header queue
   * - ``fpe_rx_gearbox``, ``fpe_tx_gearbox``
     - core_clk
     - 64 to 128 bits and back
   * - ``fpe_xts``
     - core_clk
     - engine control, block scheduling, tweak state
   * - ``fpe_aes_round``, ``fpe_aes_sbox``
     - core_clk
     - combined encrypt and decrypt round, combined S-box
   * - ``fpe_key_step``
     - core_clk
     - AES-256 key expansion on the fly, forward and backward
   * - ``fpe_gf_mul``
     - core_clk
     - tweak times alpha^j
   * - ``fpe_mac_tx``
     - mac_clk
     - transmit FIFO read, CRC-32 regeneration, abort word, pin registers

.. list-table:: Units of the top
   :header-rows: 1

   * - Unit
     - Function
   * - ``fpe_ctx_pipe`` (one per port)
     - lookups, updates and ring accesses of the port's contexts as one
       ordered stream, with the bypass; memory clearing after reset
   * - ``fpe_key_store``
     - round-robin over the four ports and key commits, staging registers,
       the three key memories
   * - ``fpe_ring_node``
     - ring_clk side: forwarding, packet decode and response
   * - ``fpe_ring_bridge``
     - request and response handshake between ring_clk and core_clk
   * - ``fpe_counters``
     - per-port counters
   * - ``fpe_gate_ctrl``
     - control and status registers, regional gate enables
   * - ``fpe_ram_256x256``, ``fpe_ram_64x256``
     - SRAM wrappers

Data flow
---------

A frame enters port i as 64-bit words on ``mac_clk<i>``. The partition
registers it at the pins, checks its CRC and writes it to the receive
FIFO, which crosses to ``core_clk``. The parser reads the three header
words and sends a lookup for a data frame. The top reads the context
entry, then the key slot, and returns two beats: the context fields with
the tweak key, then the data key start. The parser reads ahead of the
engine through a queue of headers, so the next frame's lookup and tweak
overlap the current frame's blocks.

The gearbox packs the payload into 128-bit blocks. Blocks of a tracked
frame pass through the XTS engine, and every other word passes around it.
Both are merged in frame order, unpacked to 64 bits and written to the
transmit FIFO, which crosses back to ``mac_clk<i>``. The CRC of a tracked
frame is regenerated on the way out. When the last word of a tracked frame
has been read, the partition sends an update that adds the frame's length
to the entry's statistics.

XTS engine
----------

The engine is a loop of S round units, each with its own key step. S is
the sizing parameter (``ROUND_UNITS``), planned at 2 and accepted at 2 or
3. Every operation in the loop carries its own 128-bit state, 256-bit key
state, tweak and direction, so tweak encryptions (always encrypt, key K2)
and data blocks (encrypt or decrypt, key K1) mix freely. AES-256 has 14
rounds, and every operation enters at unit 0, so an operation completes
every ceil(14/S) cycles (7 at S = 2 and 5 at S = 3). One combined round
does not close in one cycle at the slow corner with margin, so each round
unit has two register stages, cut inside the S-box after the inverse of
the GF(2^4) determinant. An operation therefore takes 28 cycles at S = 2
(30 at S = 3), 2S operations are in flight, and the throughput is
unchanged.

Decryption starts from the decrypt schedule start (round keys 13 and 14)
and runs the key expansion backward, so no expanded schedule is stored.
The tweak of a data unit, AES-256-Enc(K2, i), takes one slot of the loop
for each data unit that a frame touches, and one more when the frame's
last block lies at position 24 to 31 of its unit (see Throughput).
``fpe_gf_mul`` multiplies it by alpha^j for a frame that starts inside a
data unit, and by alpha for each following block.

Throughput
~~~~~~~~~~

At S = 2 one operation completes every 7 ns, which is 18.3 Gb/s of
128-bit blocks. The line rate is 64 bits at 212.5 MHz, 13.6 Gb/s.

.. list-table::
   :header-rows: 1

   * - Frame
     - MAC words
     - Time on the link
     - Operations
     - Engine time
   * - maximum size, 2112-byte payload
     - 268
     - 1261 ns
     - 132 blocks and at most 6 tweaks
     - 966 ns
   * - short, 16-byte payload
     - 6
     - 28.2 ns
     - 1 block and 1 or 2 tweaks
     - 14 or 21 ns

A maximum-size payload touches six data units when it starts at block
position 29 or later of one, and five otherwise. It needs at most six
tweaks wherever it starts, counting the one started for a unit that it
never reaches. The engine needs 77% of the link time on maximum-size
frames and half to three quarters of it on short ones, so it keeps line
rate if lookups and tweaks overlap the previous frame's blocks.

A short frame that crosses a data unit boundary needs a second tweak
inside the frame, and a tweak takes 28 cycles in the loop. Each descriptor
slot therefore holds two tweak bases. A frame that starts in the last
quarter of a data unit (block position 24 to 31) has the next unit's
tweak encrypted before it starts, beside its first. A running frame that
holds no further base starts its next unit's tweak when its next block
lies at position 24 or later of the unit. The tweak started for a unit
that the frame never reaches is wasted, which the table counts. The rates
that follow count every MAC word of 64 bits between the first and the last
word accepted. With one base for each slot, 48-byte frames starting 16 bytes
ahead of a boundary were accepted at 10.191 Gb/s of 10.464 offered with
three MAC words between frames (run B2); with two they are accepted as
offered (run B3). A port keeps line rate for every payload size when at
least three MAC words separate frames (the Fibre Channel minimum). Back to
back, 48- to 64-byte payloads fall below it (13.09 Gb/s at 48 bytes in run
B3).

Lookup and context update
-------------------------

The lookup schedule is in *Interface of suwon-fpe*, section Lookup
schedule: the partition captures the last beat 8 cycles after it launches
the request, against the limit of 10. The spare two cycles allow a
repeater stage on the top-level wire should placement need one.
Contention for the key memories from the three other ports and a key
commit adds at most four cycles.

The context memories have one port and no write mask, so every write
rewrites the whole entry. ``fpe_ctx_pipe`` therefore takes the
partition's lookups and updates and the ring's reads and writes of its
port as one ordered stream. An update reads the entry, adds the frame
length to ``bytes_done`` (24 bits), compares the offset with
``expected_offset`` and writes the entry back. Its result is forwarded to
any later operation of the same 8-bit index while its write is pending,
and a later ring write replaces it. The add, the index compare and the
bypass select close in one core cycle.

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

The receive FIFO holds the words that arrive while a frame waits for its
lookup and its first tweak: 8 cycles of lookup, 28 cycles of tweak and a
few cycles of pipeline, about 40 core cycles or 9 MAC words. Sixteen
entries leave room for the words of the next header. The transmit FIFO
has 16 entries as well.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``core_clk``
     - 1.000 ns
     - chip PLL, north edge
     - partitions' core sides and the top, through ten regional gates
   * - ``mac_clk<i>``
     - 4.705 ns (212.5 MHz +100 ppm)
     - MAC of port i, south edge
     - partition i's MAC side
   * - ``ring_clk``
     - 10.0 ns
     - north edge
     - ring node and the ring side of the bridge

The MAC clocks and the ring clock are asynchronous to ``core_clk`` and to
each other. The only crossings are the two FIFOs in each partition, the
ring bridge and the reset synchronizers. In scan shift mode every clock
runs at 100 MHz.

Trunk and regional gates
~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the north edge centre. A balanced trunk runs south
to a spine just above the partitions. One regional gate
(``fpe_clock_gate``) per partition is placed at the top above the
partition's ``core_clk`` pin, and one per top region: ``ctx0`` to
``ctx3``, ``keys`` and ``ring``. The ten gates are ahead of every
``core_clk`` sink except one small ungated branch: the gate enable
registers, ``fpe_gate_ctrl`` and the core side of ``fpe_ring_bridge``.
That branch is balanced to the common leaf latency, so it stays inside the
block-wide skew.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Target
     - Budget
   * - ``core_clk``, port to partition pin through its gate
     - 250 ps or less
   * - ``core_clk``, partition pin to register
     - 350 ps or less; top regions are built to the same latency
   * - ``core_clk`` skew
     - 100 ps block-wide, 80 ps within a partition
   * - ``mac_clk<i>``, port to register
     - 350 ps or less, skew 80 ps or less
   * - share of ``core_clk`` sinks behind a regional gate
     - 95% or more

Each enable register sits beside its gate on the ungated branch. It
launches at the leaf latency, about 550 ps, and its gate samples at its
own latency, about 200 ps, one cycle later. The enable path therefore
keeps about 1000 - 550 + 200 = 650 ps less setup and uncertainty, about
550 ps, enough for a local wire. No exception is set on any gate enable.

The trunk and spine are built by the flow before the tree builder runs. A
trunk buffer stands under the SRAM row below the ``core_clk`` pin and
drives a centre buffer on the spine, 3 um above the partitions. The centre
buffer drives three spine buffers. The west and east ones each stand
midway between the two partition gates of their side, behind a repeater
halfway out, and drive those gates and the two context gates of their side;
the centre one drives the ring and key store gates and the ungated
branch's own buffer. The trunk buffers and the ten regional gates are SLVT,
and every regional gate is an ICGx5. The tree builder then
builds only the nets below the gates, the ungated branch and ``ring_clk``,
so that it leaves the trunk alone.

The tree builder balances each net on its own. Where a net drives both
leaf gates and registers, it builds one subtree for each and matches them at
the gates' clock pins, which leaves the registers behind the leaf gates one
gate delay (about 40 ps) later than the others. After the tree, every such
register subtree gets delay buffers ahead of its root until the middle of
its registers' latencies matches that of the leaf gates' registers. Each top
region and the ungated branch then get a chain of delay buffers ahead of
their gate until the middle of their latencies matches the partitions':
the mean arrival at the partition pins plus 287 ps, the middle of the
partition's own latencies from its pin. The chains stand above the gates,
so they also delay each gate's enable check, which has several hundred ps
to spare.

The tree stage's wire estimate (M5) read the routed trees of run T9 42 to
150 ps early in the context regions, so the tree stage then global-routes
the design once and balances the regions and the ungated branch again on
those parasitics, taking chain buffers off or putting them on, and drops
that trial route. Routed (run T10), the partition pins arrive at 206.8 to
220.7 ps and the block-wide skew is 79.8 ps at the slow corner and 85.2 ps
at the fast one (T9: 252 to 264 ps at three pins, 236.5 ps).

Below the regional gates, synthesis gates every group of eight or more
registers that share an enable. Each such gate is split into copies of at
most 24 registers, placed at the centroid of their registers, so that a
gate is clocked one buffer stage ahead of its registers and not ahead of a
whole subtree. At the top, a group whose registers' bounding box centre
falls on an SRAM is split at the widest gap between its registers, since
the tree builder moves each gate to that centre, and every copy stands at
the register nearest its group's centroid.

The gate conditions are in *Interface of suwon-fpe*, section Port enable,
and follow these rules. A partition's gate is open while its port is
enabled and its context memory cleared, for 4 cycles after that ends so
that its idle flag answers the last enable it took, or while it still
holds a word or its MAC side can still take one.
A context region is open while its partition's gate is open, while its
memory is being cleared, or while a ring request to it is pending. The
key store is open while any partition's gate is open or a ring request to
it is pending. The ring region is open while any partition's gate is
open, for 8 cycles after the last one closes so that events in flight are
counted, or while a ring request to it is pending. The bridge issues a
request to a region only once its gate has been open for a cycle. A
partition's gate also stays open while its MAC reset is asserted and for 7
cycles after, so that both sides of its FIFOs are cleared. The gate
control and the bridge are never gated, so a ring packet always reopens
the block, even with every port disabled. The enable registers reset to
open, and ``test_mode`` or ``scan_en`` forces every gate open.

Resets
------

Each reset clears its own clock domain, and every crossing sees it. Both
sides of a FIFO are reset by the same two pins through a reset
synchronizer on each clock, so a reset of either side clears both, and
both release only after the last pin is released. The ring bridge is
reset the same way from ``core_rst_n`` and ``ring_rst_n``. The effects of
each reset and their minimum lengths are in *Interface of suwon-fpe*,
section Resets.

The minimum length of 50 ns for every reset comes from the slowest clock
that must see it. A reset synchronizer on ``ring_clk`` needs two edges,
20 ns, and the pointers and flags cleared on the other side need two
edges of their own clock to cross back (up to 9.4 ns on ``mac_clk``).
50 ns covers both with margin, and it also covers the 16 core cycles after
which no lookup response can still be on its way to a partition whose
core side was reset.

The context memories cannot be cleared by a reset. After ``core_rst_n``
each context pipeline writes its 256 entries with zeros, one a cycle, and
its port accepts no frame until that is done and firmware has enabled it.
An entry that powers up with random contents can therefore never track an
exchange.

Floorplan
---------

The die is about 1.2 times as wide as tall. The four partitions stand side
by side on the south edge, port 0 at the west, with their MAC pins on
their south edge and 8 um channels between them. Every lookup, event,
configuration and scan pin is on a partition's north edge.

The seven SRAMs stand in one row along the north edge: the context SRAMs
of ports 0 and 1 to the west, the three key SRAMs in the middle, those of
ports 2 and 3 to the east. Their pins lie on one side edge in M4, so they
keep the orientations R0 or MY and face channels of at least 10 um, which
hold the registers next to the SRAM pins. Each context SRAM faces a channel
of its own that lies above its own partition as far as the row allows
(ctx0 and ctx1 in MY, ctx2 and ctx3 in R0); enc (MY) and dec (R0) share
the key store's channel, and twk (R0) faces a narrow channel beside dec.
The leftover width is shared out 18 : 27 : 24 : 12 : 27 : 17 among the
channels after ctx0, ctx1, enc, dec, twk and ctx2.

The partitions take every layer up to M6, so above them the top has only
M7, which runs north-south: every east-west wire of the top runs in the
strip between the partitions and the SRAMs or above the SRAMs. With ctx1
and ctx2 facing the channels next to ctx0 and ctx3, their ports' request
and response buses crossed a partition's width east-west, and global
routing of the placed top overflowed on 19,925 edges (M6 10,168, M4 6,067,
M2 2,610; M7 used 4%). With each context channel above its partition the
same netlist overflowed on 127 edges after five iterations (run F1).

The fakeram7 inputs need 50 ps of hold at every corner. Each SRAM clock
pin is placed about 50 ps ahead of the registers that drive it, inside the
skew budget, instead of hold buffers on 1,856 inputs. The SRAM's own clock
buffer is fed from the net on its earliest input register's clock path
that gives at least that lead, and delay buffers ahead of it take up what
the lead exceeds by a buffer stage, since each ps of lead is lost to setup
on the SRAM's inputs. The lead grows on routed wires, since the
registers' leaf nets slow down more than the SRAM's short branch. So on
the tree stage's trial route, an SRAM pin that would stand more than 85 ps
ahead of the latest register of the block gets further delay buffers ahead
of its own buffer, and the hold repair covers the inputs that lose their
lead.

The trial route does not see every change that the routed wires bring:
in run T17 the key store's ``stage_tweak`` groups came about 28 ps later
routed than on it, and the SRAM pins stood up to 115 ps ahead of the
latest register. After the route stage, the swap stage therefore reads
the arrivals on the extracted wires and swaps clock cells below the
regional gates (the trunk and its gates keep SLVT) to another threshold,
without changing a wire: slower where the block's earliest sink stands
(mostly the chain and SRAM delay buffers), faster where the latest does,
until every register and SRAM clock pin lies within 92 ps at the slow
corner; the same step keeps the core chains' first and last flops within
33 ps of their mean arrival and lifts a hold endpoint under 2 ps by a
faster capture clock (T17: 115.2 ps to 91.9 ps, 20 cells).

``core_clk``, ``ring_clk``, the ring, ``core_rst_n``, ``ring_rst_n`` and
the scan pins are on the north edge. Partitions route on M1 to M6 and the
top on M1 to M7. M8 and M9 carry only power.

The long nets in the strip, the key broadcast to the partitions above all,
come out slower routed than in the global route's estimate, which has no
coupling to the dense wires around them (run T10: setup -45.9 ps and 214
pins over the slew limit after detailed route, where global route had read
+0.98 ps). The top therefore closes setup, slew and clock slew after
detailed route, on the extracted wires, in the detailed router's session,
in rounds until the extraction is clean: in run T11, two rounds left setup
at +8.1 ps with no slew miss.

Hold repair at the top stays off the clock tree: a buffer there moves
every register below it (run T12: two buffers below one leaf gate put its
24 registers 25 ps late and the block-wide skew at 100.1 ps). And since a
partition's timing view holds one arc per output for both limits, filled
from the latest path, the top repairs hold with the partitions' cell
delays derated early to 0.89 instead of 0.95, which covers the 11.5 ps by
which the view read the boundary paths' hold better than flat timing in
T12 (run T13: flat fast-corner hold +7.5 ps).

Power grid
----------

The partition's grid ends in M5 and M6 straps, which are its supply pins.
The top reaches them from its M8 and M9 mesh. The block is fed from a bump
array over it, and the drop analysis takes its feed points on the M9
straps under each bump. The static drop limit of 2% per rail is shared as
0.5% in the partition and 1.5% at the top, since the drops add. The
analysis counts 6 mW for each 256x256 SRAM and 3 mW for each 64x256.

Test
----

Every flop is a scan flop with a synchronous reset, except the reset
synchronizers. Each clock domain has its own chains: four on ``core_clk``
and one on ``mac_clk`` in each partition, four on ``core_clk`` and one on
``ring_clk`` at the top. A partition brings its chains to its north edge,
and the top brings each chain to its own pair of top ports, so no chain
crosses between partitions or clocks. The reset synchronizers pass the
reset pin straight through when ``test_mode`` is high.
