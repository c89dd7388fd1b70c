Interface of suwon-fpe
======================

suwon-fpe encrypts and decrypts the payloads of tracked Fibre Channel
exchanges on four ports with XTS-AES-256 (IEEE 1619). This document
specifies what is seen at the ports of the top level ``fpe_top``, at the
ports of the partition ``fpe_port`` and in the registers reached over the
ring, in enough detail to verify the block from it.

Top-level ports
---------------

All ports are active high unless the name ends in ``_n``. ``<i>`` is the
port number 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock, 1.000 GHz
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core reset, asynchronous assertion
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, asynchronous assertion
   * - ``ring_in_valid``, ``ring_in_start``, ``ring_in_data``
     - in
     - 1, 1, 16
     - north
     - ring input word, sampled on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_start``, ``ring_out_data``
     - out
     - 1, 1, 16
     - north
     - ring output word, launched on ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - scan shift enable, test mode (both low in function)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25, 25
     - north
     - scan chains (see Scan)
   * - ``mac_clk<i>``
     - in
     - 1
     - south
     - MAC clock of port i, 212.5 MHz +/-100 ppm
   * - ``mac_rst_n<i>``
     - in
     - 1
     - south
     - MAC reset of port i, asynchronous assertion
   * - ``mac<i>_rx_valid``, ``mac<i>_rx_data``, ``mac<i>_rx_sof``, ``mac<i>_rx_eof``, ``mac<i>_rx_half``
     - in
     - 1, 64, 3, 3, 1
     - south
     - frame words from the MAC
   * - ``mac<i>_rx_ready``
     - out
     - 1
     - south
     - block accepts the word
   * - ``mac<i>_tx_valid``, ``mac<i>_tx_data``, ``mac<i>_tx_sof``, ``mac<i>_tx_eof``, ``mac<i>_tx_half``
     - out
     - 1, 64, 3, 3, 1
     - south
     - frame words to the MAC
   * - ``mac<i>_tx_ready``
     - in
     - 1
     - south
     - MAC accepts the word

Each MAC stream pair, with its clock and reset, is 148 pins. The south
edge carries the four groups from west to east, port 0 first. Within a
group the pin order, west to east, is ``mac_clk<i>``, ``mac_rst_n<i>``,
the receive stream (``valid``, ``ready``, ``sof[2:0]``, ``eof[2:0]``,
``half``, ``data[63:0]``), then the transmit stream in the same order.

Streams
-------

Each stream is a valid/ready handshake. A word is transferred on a rising
edge of its ``mac_clk`` at which ``valid`` and ``ready`` are both high.
Once ``valid`` is high it stays high, with the word unchanged, until the
word is transferred. ``ready`` may change at any edge and never depends
combinationally on ``valid``. The block drives ``mac<i>_rx_ready`` from a
register and uses ``mac<i>_tx_ready`` in the cycle in which it is high. The block follows these rules on
``mac<i>_tx_*`` and expects them on ``mac<i>_rx_*``.

A frame is a sequence of words. Its first word has a nonzero ``sof`` and
its last word a nonzero ``eof``. A frame of one word has both. Byte 0 of
a frame is ``data[63:56]`` of its first word, byte 7 is ``data[7:0]``.
Every word is full, except that the last word of a frame carries 4 bytes
in ``data[63:32]`` when ``half`` is high. ``half`` is low on every other
word. The last four bytes of a frame are its CRC. ``data[31:0]`` of a word
with ``half`` high carries no byte, and its value on transmit is not
specified.

.. list-table:: Delimiter codes
   :header-rows: 1

   * - Code
     - ``sof``
     - ``eof``
     - Class of ``eof``
   * - 0
     - not the first word
     - not the last word
     -
   * - 1
     - SOFi3
     - EOFn
     - normal
   * - 2
     - SOFn3
     - EOFt
     - normal
   * - 3
     - SOFi2
     - EOFni
     - abort
   * - 4
     - SOFn2
     - EOFa
     - abort
   * - 5
     - SOFi1
     - EOFdt
     - normal
   * - 6
     - SOFn1
     - EOFdti
     - abort
   * - 7
     - SOFc1
     - reserved
     - normal

The block never interprets ``sof`` beyond marking the first word, and
passes every code unchanged except where an ``eof`` is replaced below.

Words outside a frame that do not carry a nonzero ``sof`` are accepted and
discarded. A nonzero ``sof`` inside a frame is ignored: the word is taken
as a word of the open frame and leaves with ``sof`` = 0. After any reset that reaches a port's MAC
side, the receive side discards words until the next word with a nonzero
``sof``.

Frame layout
------------

The first 24 bytes are the Fibre Channel header. The bytes after the
header and before the CRC are the payload, of P = L - 28 bytes for a frame
of L bytes.

.. list-table:: Header words
   :header-rows: 1

   * - Word
     - ``data[63:56]``
     - ``data[55:32]``
     - ``data[31:24]``
     - ``data[23:0]``
   * - 0
     - R_CTL
     - D_ID
     - CS_CTL
     - S_ID
   * - 1
     - TYPE
     - F_CTL
     - SEQ_ID, DF_CTL (``[31:24]``, ``[23:16]``)
     - SEQ_CNT in ``[15:0]``
   * - 2
     - OX_ID (``[63:48]``)
     - RX_ID (``[47:32]``)
     - PARAMETER (``[31:0]``)
     -

The CRC is the CRC-32 of IEEE 802.3 over the header and payload: reflected
polynomial 0xEDB88320, initial value 0xFFFFFFFF and final inversion, as
computed by ``zlib.crc32``. Its value C is carried with ``C[7:0]`` in the
first CRC byte and ``C[31:24]`` in the last, as IEEE 802.3 and Fibre
Channel send it. A frame's received CRC is good when it equals C computed
over the received header and payload.

A frame carries at most 2112 bytes of payload (268 MAC words).

A frame is a data frame when it has at least 28 bytes, R_CTL is 0x01 and
TYPE is 0x08 (FCP_DATA). DF_CTL is not read: optional headers are not
supported and count as payload. The exchange index is OX_ID[7:0], the
exchange tag is {OX_ID[15:8], S_ID} (32 bits) and the relative offset O is
PARAMETER.

Frame handling
--------------

Every frame leaves on the transmit stream of the port on which it
arrived, in the order of arrival, with the same number of words and the
same ``sof`` and ``half``. Frames are never dropped, merged or reordered,
except where a reset cuts them.

A data frame is tracked when the context entry at its index on its port
is valid and its tag equals the frame's tag at the time of the lookup.
Every other frame, and a data frame that misses, leaves unchanged, byte
for byte including its CRC.

A tracked frame leaves with its header unchanged and its payload
transformed in the entry's direction: encrypted when ``encrypt`` is 1,
else decrypted. The key slot of the entry gives the data key K1 and the
tweak key K2. Payload byte k of the frame is byte O + k of the exchange.
The payload is cut into 16-byte blocks from its first byte. Block b of
the frame has the exchange offset X = O + 16b and is processed as block j
= X[8:4] of the data unit i = LBA + (X >> 9), where LBA is the entry's LBA
base:

* encrypt: C = AES-256-Enc(K1, P xor T) xor T
* decrypt: P = AES-256-Dec(K1, C xor T) xor T
* T = AES-256-Enc(K2, i) multiplied by alpha^j in GF(2^128)

with i as a 16-byte little-endian number and the multiplication as in
IEEE 1619. X and O + P are exact sums and do not wrap at 2^32.
LBA + (X >> 9) is taken modulo 2^64, so bytes 8 to 15 of i are zero. A
frame's blocks are independent, so the frame may start and end anywhere in
a data unit. Within a 16-byte block, byte 0 is the first byte of the AES
input (FIPS 197 ``in[0]``).

The CRC of a tracked frame is computed afresh over the header and the new
payload. It is inverted (every bit complemented) when the received CRC was
bad, so the error stays visible downstream. The special cases below apply
to tracked frames alone and may occur together.

.. list-table:: Special cases of a tracked frame
   :header-rows: 1

   * - Case
     - Condition
     - Output
     - Counter
   * - bad CRC
     - received CRC differs from C
     - payload transformed, regenerated CRC inverted
     - ``crc_error``
   * - partial block
     - P is not a multiple of 16, or O[3:0] is not 0
     - the last r = P mod 16 bytes are padded with zeros to a block,
       processed as a block, and the first r bytes of the result are sent;
       ``eof`` is replaced by EOFa (4); the offset used is O with O[3:0]
       taken as zero
     - ``misaligned``
   * - overrun
     - O + P is greater than the entry's length
     - payload transformed, ``eof`` replaced by EOFa (4)
     - ``overrun``
   * - abort
     - received ``eof`` of class abort
     - payload transformed, ``eof`` unchanged
     - ``abort``

A frame that is partial or overrun leaves with EOFa, also when it ended
with an abort code. Note that no tracked payload byte ever leaves in
clear. The counter ``crc_error`` counts every frame with a bad CRC,
tracked or not. Every tracked frame counts as ``encrypted`` or
``decrypted``, special case or not, and every other frame as ``passed``.

Context update
~~~~~~~~~~~~~~

After the last word of a tracked frame has been read by the partition, it
sends an update with the index, the tag, O[23:0] and P[23:0], unless the
frame was a special case (bad CRC, partial block, overrun or abort). A
tracked frame with no payload (P = 0) sends an update too. An
update reads the entry and writes it back only if the entry is still valid
and its tag is the frame's tag:

* ``bytes_done`` = ``bytes_done`` + P (24 bits, wraps)
* when O differs from ``expected_offset``: ``ooo_count`` = ``ooo_count`` +
  1 (16 bits, holds at 0xFFFF), and the port's ``out_of_order`` counter
  counts
* ``expected_offset`` = O + P (24 bits)

An update that finds the entry invalid or with another tag writes nothing
and counts ``update_miss``. ``bytes_done`` and ``expected_offset`` never
decide whether a frame is tracked.

Context entry
-------------

Each port has 256 entries of 256 bits, read and written whole over the
ring. Reserved bits are written as given and read back as written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``valid``
     - entry tracks an exchange
   * - 1
     - ``encrypt``
     - 1: encrypt payloads (writes), 0: decrypt them (reads)
   * - 7:2
     - ``key_slot``
     - key slot 0 to 63
   * - 39:8
     - ``tag``
     - {OX_ID[15:8], S_ID} of the exchange's data frames
   * - 103:40
     - ``lba``
     - LBA base, the data unit number at exchange offset 0
   * - 127:104
     - ``length``
     - exchange length in bytes
   * - 151:128
     - ``bytes_done``
     - payload bytes of normal tracked frames
   * - 175:152
     - ``expected_offset``
     - offset that follows the last update
   * - 191:176
     - ``ooo_count``
     - updates whose offset differed from ``expected_offset``
   * - 255:192
     - reserved
     -

After core reset, every port's context memory is written with zeros, one
entry a cycle (256 core cycles). Contexts therefore never survive a core
reset. During these cycles the port does not accept frames and a ring
access to its contexts answers BUSY. The memories are not cleared at any
other time.

Key slots
---------

There are 64 key slots. Each holds three 256-bit values, one in each key
memory: the encrypt schedule start (K1 itself, round keys 0 and 1), the
decrypt schedule start (round keys 13 and 14 of K1, that is words w[52]
to w[59] of the FIPS 197 key expansion) and the tweak key K2. Byte 0 of a
key is bits 255:248 and word w[52] is bits 255:224 of the decrypt start.
Keys are written over the ring and cannot be read back. The key memories
are not cleared by any reset.

Firmware stages the three values in three staging registers of the key
store, then commits them to a slot. The commit writes all three memories
in the same core cycle, so a lookup reads either the old slot or the new
one whole.

Ring
----

The ring joins the four blocks of a switch and the firmware's ring master
in a loop, with a 16-bit word, ``valid`` and ``start`` in each direction.
Each node forwards every word it receives to ``ring_out``, with ``valid``
and ``start``, and changes only the words described below. A word sampled
at ``ring_clk`` edge n is launched at edge n + 11, so the next node samples
it at edge n + 12. The ring has no back-pressure, and a node out of reset
never holds, drops or inserts a word. Empty cycles are forwarded as empty.

A packet is 19 consecutive valid words, the first with ``start`` high.
A word with ``start`` high always begins a new packet. A packet cut short
by a new ``start`` is not executed and gets no status. Its first word may
already have been forwarded with ``hop`` reduced by one, or with
``response`` set if it was addressed to this node.

.. list-table:: Ring packet
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:10
     - ``hop``: nodes to pass before the addressed one
   * - 0
     - 9:8
     - reserved, forwarded unchanged
   * - 0
     - 7
     - ``response``: 0 in a request, set by the addressed node
   * - 0
     - 6:4
     - reserved, forwarded unchanged
   * - 0
     - 3:0
     - ``opcode``
   * - 1
     - 15:0
     - ``address``
   * - 2 to 17
     - 15:0
     - ``data[255:0]``, word 2 holding ``data[255:240]`` and word 17
       ``data[15:0]``
   * - 18
     - 15:0
     - ``status``: 0 in a request

A node forwards a packet whose ``response`` bit is set unchanged. A
request with ``hop`` greater than zero is forwarded with ``hop`` reduced
by one and is otherwise unchanged. A request with ``hop`` zero is
addressed to this node. The node executes it, sets ``response``, writes
the read data over words 2 to 17 for a read, and writes ``status`` in word
18. A write takes its data from words 2 to 17 and forwards them unchanged.
A read answered BUSY or ERROR forwards words 2 to 17 unchanged.

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Address
     - Action
   * - 1
     - ``CTX_READ``
     - ``[9:8]`` port, ``[7:0]`` index
     - data = the context entry
   * - 2
     - ``CTX_WRITE``
     - as ``CTX_READ``
     - context entry = data
   * - 3
     - ``KEY_STAGE``
     - ``[1:0]``: 0 encrypt start, 1 decrypt start, 2 tweak key
     - staging register = data
   * - 4
     - ``KEY_COMMIT``
     - ``[5:0]`` slot
     - the three staging registers are written to the slot
   * - 5
     - ``REG_READ``
     - ``[7:0]`` register
     - ``data[31:0]`` = register, the other data bits are zero
   * - 6
     - ``REG_WRITE``
     - ``[7:0]`` register
     - register = ``data[31:0]``

.. list-table:: Status
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - 0x0001
     - DONE
     - executed; read data is in the packet
   * - 0x0002
     - BUSY
     - not known to be executed; the request must be repeated
   * - 0x0003
     - ERROR
     - unknown opcode or address (bits that the address field of the
       opcode does not use are ignored); nothing executed

Every request that reaches its node gets exactly one of these answers.
The node returns BUSY when the core side is in reset, when the
previous request is still in progress, or when the access has not
completed in time for its answer. A write answered BUSY may or may not
have been executed. Every write is idempotent, so firmware repeats it
until DONE and then treats the value as installed. In normal operation,
with ``core_clk`` running and the block out of reset, every access
completes in time and returns DONE.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``control``
     - read, write
     - ``[3:0]`` port enable, reset 0
   * - 0x01
     - ``status``
     - read
     - ``[3:0]`` port idle: the port is disabled and no word that it
       accepted remains in the core clock domain. ``[7:4]`` port context
       memory cleared after reset
   * - 0x02
     - ``counter_clear``
     - write
     - a 1 in bit p clears every counter of port p; reads as 0
   * - 0x10 + 16p + n
     - counter n of port p
     - read
     - 32 bits, wraps, cleared by core reset

Bits that the table does not list read as 0 and are ignored on write. A
``REG_WRITE`` to a read-only register answers ERROR and changes nothing.

.. list-table:: Counters of a port
   :header-rows: 1

   * - n
     - Name
     - Counts
   * - 0
     - ``frames``
     - frames received by the partition's core side
   * - 1
     - ``encrypted``
     - tracked frames encrypted
   * - 2
     - ``decrypted``
     - tracked frames decrypted
   * - 3
     - ``passed``
     - frames left unchanged
   * - 4
     - ``crc_error``
     - frames with a bad received CRC
   * - 5
     - ``abort``
     - tracked frames that ended with an abort code
   * - 6
     - ``overrun``
     - tracked frames past the exchange length
   * - 7
     - ``misaligned``
     - tracked frames with a partial block
   * - 8
     - ``out_of_order``
     - updates whose offset differed from the expected one
   * - 9
     - ``update_miss``
     - updates that found no matching entry

A frame is counted within about 50 core cycles after its last word has
been read by the partition's core side. A counter read may miss events of
frames still in flight.

Port enable
~~~~~~~~~~~

A port accepts frames only while its enable bit is 1 and its context
memory has been cleared after reset. When the bit is cleared, the port
stops at the first frame boundary that its MAC side sees after the change
and then holds ``mac<i>_rx_ready`` low. A frame whose first word has been
accepted is always taken whole, and frames already accepted leave
normally. The port is idle once no word that it accepted remains in the
core clock domain (up to two words may still wait in the MAC side of the
transmit path). Its core clock is then stopped until it is enabled again
or a ring request to its contexts is pending. Ring
accesses are served whether ports are enabled or not.

Resets
------

Each reset is asserted asynchronously and released synchronously inside
the block. Every clock must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 50 ns
     - clears all core-clock state: the partitions' core sides, context
       pipelines, key store staging, counters and the port enables; starts
       the clearing of the context memories. Key memories keep their
       contents.
   * - ``mac_rst_n<i>``
     - 50 ns
     - clears port i's MAC side and the core side of its partition
       (frames inside the partition are lost); contexts, keys and counters
       are kept
   * - ``ring_rst_n``
     - 50 ns
     - clears the ring node and the ring side of the bridge; a request in
       progress may or may not be executed; while asserted ``ring_out_valid``
       is low

A reset of one side of a crossing (a port's FIFOs, the ring bridge) is
seen by the other side. Both sides clear their pointers and flags and hold
``valid`` and ``ready`` low until both domains are out of reset and the
cleared state has crossed. ``mac<i>_rx_ready`` falls at the first ``mac_clk<i>`` edge after
``mac_rst_n<i>`` or ``core_rst_n`` is asserted, and a word transferred at
that edge is discarded. It stays low while either is asserted. On an
enabled port it rises again within five ``mac_clk<i>`` cycles after
``mac_rst_n<i>`` alone is released. After ``core_rst_n``, the port waits
for its context memory clear and its enable (see Port enable).
``ring_out_valid`` falls at the first ``ring_clk`` edge after
``ring_rst_n`` is asserted. The node drops the words that it samples at
the first two ``ring_clk`` edges after ``ring_rst_n`` is released, and
forwards and takes every word from the third. Likewise a word may still
be transferred on ``mac<i>_tx`` at the first ``mac_clk<i>`` edge after a
reset is asserted, and none after it.

A frame whose first word has left on ``mac<i>_tx`` when ``mac_rst_n<i>``
or ``core_rst_n`` alone cuts it is ended by a single word with ``eof`` =
EOFa (4), ``sof`` = 0, ``half`` = 1 and ``data`` = 0, sent before any
later frame, because the flag that records an open frame survives a reset
of either. When ``mac_rst_n<i>`` and ``core_rst_n`` are asserted together,
the flag is cleared and the cut frame is not ended, so the MAC must be
reset with them. A frame that is cut before its first word has left is
not sent at all. A frame cut on the receive side is ended by the MAC side
as seen by the block: the words after the reset up to the next ``sof``
are discarded.

Scan
----

``scan_en`` high shifts every chain by one bit on each rising edge of its
clock. ``test_mode`` high, or ``scan_en`` high, opens every clock gate.
Chains never cross between clocks or partitions.

.. list-table::
   :header-rows: 1

   * - Top bits
     - Chain
   * - ``5i`` to ``5i+3``
     - partition i, ``core_clk``, chains 0 to 3
   * - ``5i+4``
     - partition i, ``mac_clk<i>``
   * - 20 to 23
     - top, ``core_clk``
   * - 24
     - top, ``ring_clk``

Partition ports
---------------

The partition ``fpe_port`` is placed four times, as ``u_port0`` to
``u_port3``. Its MAC ports (``mac_rx_*``, ``mac_tx_*``, ``mac_clk``,
``mac_rst_n``) are those of the top with the port number removed. Its
``core_clk`` is the output of its regional clock gate at the top. All
other ports are in ``core_clk`` and registered on both sides of the
boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - gated core clock; core reset from the top's synchronizer, which
       the partition combines with ``mac_rst_n`` and synchronizes again on
       each of its clocks
   * - ``req_valid``
     - out
     - 1
     - request, one cycle
   * - ``req_update``
     - out
     - 1
     - 0: lookup, 1: update
   * - ``req_index``
     - out
     - 8
     - exchange index
   * - ``req_tag``
     - out
     - 32
     - exchange tag
   * - ``req_offset``
     - out
     - 24
     - update: O[23:0]
   * - ``req_length``
     - out
     - 24
     - update: P[23:0]
   * - ``rsp_valid``
     - in
     - 1
     - response beat
   * - ``rsp_last``
     - in
     - 1
     - 0: beat 0, 1: beat 1
   * - ``rsp_hit``, ``rsp_encrypt``
     - in
     - 1, 1
     - beat 0: entry valid with a matching tag; its direction
   * - ``rsp_lba``, ``rsp_length``
     - in
     - 64, 24
     - beat 0: LBA base and exchange length
   * - ``rsp_key``
     - in
     - 256
     - beat 0: tweak key K2; beat 1: encrypt start when ``rsp_encrypt``
       was high on beat 0, else decrypt start
   * - ``evt_frame``, ``evt_encrypt``, ``evt_decrypt``, ``evt_pass``,
       ``evt_crc_error``, ``evt_abort``, ``evt_overrun``,
       ``evt_misaligned``
     - out
     - 1 each
     - one-cycle counter events
   * - ``evt_idle``
     - out
     - 1
     - the partition holds no word and its receive side has stopped
   * - ``cfg_enable``
     - in
     - 1
     - port enable, with the context memory cleared; may change in any core
       cycle
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - chains 0 to 3 on ``core_clk``, chain 4 on ``mac_clk``

Port budgets
~~~~~~~~~~~~

Each core-side port is registered on both sides of the boundary, so the
top-level wire between the two registers gets most of the cycle. Budgets
count from the mean core clock arrival at the registers.

- ``req_*``, ``evt_*``: the partition drives them within 200 ps, which
  leaves 800 ps for the wire across the block to the context pipelines and
  counters.
- ``cfg_enable``: the partition takes it within 200 ps; the top gets 800 ps.
- ``rsp_*``: the response is registered beside the partition (edge 6 of
  the lookup schedule), so the top gets 500 ps and the partition 500 ps:
  ``rsp_valid`` is the enable of 347 capture registers, which is a buffer
  tree and a select deep (it missed 200 ps by 120 ps after the tree in the
  run that tried it).

The MAC ports of the partition count their 1.9 ns input and output delays
from the MAC clock at the partition's pin. The top's ring ports count
their 5.0 ns from the mean ``ring_clk`` arrival at the registers, but the
ring neighbour may be clocked as early as the edge at the top's pin, so
input hold counts from 230 ps before the mean arrival and output setup
gets 230 ps less. The ring clock tree's mean latency is at most 230 ps
(228 ps at the slow corner in run T11). Scan chain 24, on ``ring_clk``,
gets the same lead.

Every lookup gets exactly two response beats, in consecutive cycles and in
the order of the requests. Outside ``rsp_valid``, and on beat 1 for every
field but ``rsp_last`` and ``rsp_key``, the ``rsp_*`` fields carry no
meaning. A partition has at most two lookups outstanding, and its updates
are at least four cycles apart. Updates get no response. A lookup returns
``rsp_hit`` low on beat 0 and ``rsp_key`` zero on both beats for a miss;
``rsp_lba`` and ``rsp_length`` then carry no meaning.

Lookup schedule
~~~~~~~~~~~~~~~

Edges are ``core_clk`` rising edges counted from the one that launches
the request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - partition launches ``req_*`` from its boundary register
   * - 1
     - context pipeline captures the request
   * - 2
     - context memory samples the index
   * - 3
     - entry captured, or taken from a pending write by the bypass
   * - 4
     - key store grants the port; key memories sample the slot
   * - 5
     - key data captured at the key store
   * - 6
     - response registered beside the partition
   * - 7
     - partition captures beat 0
   * - 8
     - partition captures beat 1

Contention for the key memories from the other three ports and a key
commit adds at most four cycles to a lookup with no earlier lookup of its
port waiting.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - lookups, updates, ring reads and ring writes of one context index
     - executed one at a time in the order in which they reach the context
       pipeline; each sees the result of every earlier one. A partition's
       request is ordered at edge 1, a ring request at the edge at which
       the pipeline accepts it. A partition request captured at that same
       edge is ordered after the ring request.
   * - an update and a later ring write of the same index
     - the ring write's value stands (the ring write waits until no
       update is in flight)
   * - a ring write and a later update of the same index
     - the update works on the written value
   * - a key commit and a lookup of the same slot
     - the lookup reads the slot wholly before or wholly after the commit
   * - lookups of several ports and a key commit at the key store
     - round-robin; the order among them is free, each port's responses
       stay in its own request order
   * - a ring request to a stopped region
     - the region's clock is started, then the request is issued; it
       completes as in a running region
   * - a ring request while the previous one is in progress
     - answered BUSY, not executed
