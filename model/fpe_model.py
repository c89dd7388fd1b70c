#!/usr/bin/env python3
import argparse
import os
import sys
import zlib
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fpe_aes import (  # noqa: E402
    decrypt_start,
    multiply_alpha,
    tweak_value,
    xts_decrypt_block,
    xts_encrypt_block,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IEEE_CASES = os.path.join(ROOT, "tests", "cases", "ieee1619_xts256.txt")
VECTOR_FILE = os.path.join(ROOT, "tests", "cases", "xts_frames.hex")

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

PORTS = 4
ENTRIES = 256
KEY_SLOTS = 64
HEADER_BYTES = 24
CRC_BYTES = 4
DATA_FRAME_BYTES = HEADER_BYTES + CRC_BYTES
BLOCK_BYTES = 16
DATA_UNIT_BYTES = 512

R_CTL_DATA = 0x01
TYPE_FCP = 0x08
EOF_ABORT = 4
ABORT_CLASS = (3, 4, 6)

COUNTERS = (
    "frames",
    "encrypted",
    "decrypted",
    "passed",
    "crc_error",
    "abort",
    "overrun",
    "misaligned",
    "out_of_order",
    "update_miss",
)

# ring opcodes, status and registers
CTX_READ = 1
CTX_WRITE = 2
KEY_STAGE = 3
KEY_COMMIT = 4
REG_READ = 5
REG_WRITE = 6

DONE = 0x0001
BUSY = 0x0002
ERROR = 0x0003

REG_CONTROL = 0x00
REG_STATUS = 0x01
REG_COUNTER_CLEAR = 0x02
REG_COUNTER_BASE = 0x10

PACKET_WORDS = 19


# stream words and frames
@dataclass(frozen=True)
class Word:
    data: int
    sof: int = 0
    eof: int = 0
    half: int = 0


# a frame cut by a reset after its first word has left ends with this word
ABORT_WORD = Word(0, 0, EOF_ABORT, 1)


def check_frame(words):
    if not words:
        raise ValueError("empty frame")
    if words[0].sof == 0:
        raise ValueError("first word has no sof")
    if words[-1].eof == 0:
        raise ValueError("last word has no eof")
    for word in words[:-1]:
        if word.eof or word.half:
            raise ValueError("eof or half before the last word")
    for word in words:
        if not 0 <= word.data <= MASK64 or not 0 <= word.sof <= 7 or not 0 <= word.eof <= 7:
            raise ValueError("word field out of range")


def frame_bytes(words):
    check_frame(words)
    raw = b"".join(word.data.to_bytes(8, "big") for word in words)
    if words[-1].half:
        raw = raw[:-4]
    return raw


def frame_words(raw, sof, eof):
    """Pack frame bytes into stream words; a trailing 4 bytes make a half word."""
    if len(raw) % 4 or not raw:
        raise ValueError("frame length must be a nonzero multiple of 4 bytes")
    half = len(raw) % 8 == 4
    padded = raw + bytes(4) if half else raw
    words = [Word(int.from_bytes(padded[n:n + 8], "big")) for n in range(0, len(padded), 8)]
    words[0] = replace(words[0], sof=sof)
    words[-1] = replace(words[-1], eof=eof, half=int(half))
    return words


def split_stream(words):
    """Frames in a receive word stream, and the words of a frame still open at its end."""
    frames = []
    current = None
    for word in words:
        if current is None:
            if word.sof == 0:
                continue
            current = []
        current.append(word)
        if word.eof:
            frames.append(current)
            current = None
    return frames, current or []


def crc_of(data):
    return zlib.crc32(data) & MASK32


def with_crc(body):
    return body + crc_of(body).to_bytes(4, "little")


# header
@dataclass
class Header:
    r_ctl: int = R_CTL_DATA
    d_id: int = 0
    cs_ctl: int = 0
    s_id: int = 0
    type: int = TYPE_FCP
    f_ctl: int = 0
    seq_id: int = 0
    df_ctl: int = 0
    seq_cnt: int = 0
    ox_id: int = 0
    rx_id: int = 0xFFFF
    parameter: int = 0

    def to_bytes(self):
        return (
            bytes([self.r_ctl]) + self.d_id.to_bytes(3, "big")
            + bytes([self.cs_ctl]) + self.s_id.to_bytes(3, "big")
            + bytes([self.type]) + self.f_ctl.to_bytes(3, "big")
            + bytes([self.seq_id, self.df_ctl]) + self.seq_cnt.to_bytes(2, "big")
            + self.ox_id.to_bytes(2, "big") + self.rx_id.to_bytes(2, "big")
            + self.parameter.to_bytes(4, "big")
        )

    @classmethod
    def from_bytes(cls, raw):
        return cls(
            r_ctl=raw[0],
            d_id=int.from_bytes(raw[1:4], "big"),
            cs_ctl=raw[4],
            s_id=int.from_bytes(raw[5:8], "big"),
            type=raw[8],
            f_ctl=int.from_bytes(raw[9:12], "big"),
            seq_id=raw[12],
            df_ctl=raw[13],
            seq_cnt=int.from_bytes(raw[14:16], "big"),
            ox_id=int.from_bytes(raw[16:18], "big"),
            rx_id=int.from_bytes(raw[18:20], "big"),
            parameter=int.from_bytes(raw[20:24], "big"),
        )

    @property
    def index(self):
        return self.ox_id & 0xFF

    @property
    def tag(self):
        return ((self.ox_id >> 8) << 24) | self.s_id


def is_data_frame(raw):
    return len(raw) >= DATA_FRAME_BYTES and raw[0] == R_CTL_DATA and raw[8] == TYPE_FCP


# context entry and key slot
ENTRY_FIELDS = (
    ("valid", 0, 1),
    ("encrypt", 1, 1),
    ("key_slot", 2, 6),
    ("tag", 8, 32),
    ("lba", 40, 64),
    ("length", 104, 24),
    ("bytes_done", 128, 24),
    ("expected_offset", 152, 24),
    ("ooo_count", 176, 16),
    ("reserved", 192, 64),
)


@dataclass
class ContextEntry:
    valid: int = 0
    encrypt: int = 0
    key_slot: int = 0
    tag: int = 0
    lba: int = 0
    length: int = 0
    bytes_done: int = 0
    expected_offset: int = 0
    ooo_count: int = 0
    reserved: int = 0

    def to_int(self):
        value = 0
        for name, low, width in ENTRY_FIELDS:
            field_value = getattr(self, name)
            if not 0 <= field_value < (1 << width):
                raise ValueError(f"{name} does not fit in {width} bits")
            value |= field_value << low
        return value

    @classmethod
    def from_int(cls, value):
        return cls(**{name: (value >> low) & ((1 << width) - 1) for name, low, width in ENTRY_FIELDS})


@dataclass
class KeySlot:
    encrypt_start: bytes = bytes(32)
    decrypt_start: bytes = bytes(32)
    tweak_key: bytes = bytes(32)

    @classmethod
    def from_keys(cls, key1, key2):
        return cls(bytes(key1), decrypt_start(key1), bytes(key2))


# frame handling
@dataclass(frozen=True)
class Update:
    index: int
    tag: int
    offset: int
    length: int


@dataclass
class FrameResult:
    words: list
    events: tuple
    update: object = None
    tracked: bool = False


def transform_payload(slot, encrypt, lba, offset, payload):
    """Cut the payload into blocks from its first byte; a short last block is zero padded."""
    result = b""
    tweaks = {}
    for start in range(0, len(payload), BLOCK_BYTES):
        block = payload[start:start + BLOCK_BYTES]
        size = len(block)
        exchange_offset = offset + start
        unit = (lba + (exchange_offset >> 9)) & MASK64
        number = (exchange_offset >> 4) & 31
        if unit not in tweaks:
            tweaks[unit] = [tweak_value(slot.tweak_key, unit, 0)]
        chain = tweaks[unit]
        while len(chain) <= number:
            chain.append(multiply_alpha(chain[-1]))
        block = block + bytes(BLOCK_BYTES - size)
        if encrypt:
            block = xts_encrypt_block(slot.encrypt_start, chain[number], block)
        else:
            block = xts_decrypt_block(slot.decrypt_start, chain[number], block)
        result += block[:size]
    return result


def transform_frame(entries, key_slots, words):
    """Output frame, counter events and update of one frame on a port."""
    raw = frame_bytes(words)
    body = raw[:-CRC_BYTES]
    crc_good = int.from_bytes(raw[-CRC_BYTES:], "little") == crc_of(body)
    events = ["frames"]
    if not crc_good:
        events.append("crc_error")

    tracked = False
    if is_data_frame(raw):
        header = Header.from_bytes(raw)
        entry = ContextEntry.from_int(entries[header.index])
        tracked = bool(entry.valid) and entry.tag == header.tag
    if not tracked:
        events.append("passed")
        out = [replace(word, sof=0) if position else word for position, word in enumerate(words)]
        return FrameResult(out, tuple(events))

    events.append("encrypted" if entry.encrypt else "decrypted")
    payload = raw[HEADER_BYTES:-CRC_BYTES]
    offset = header.parameter
    misaligned = len(payload) % BLOCK_BYTES != 0 or offset % BLOCK_BYTES != 0
    overrun = offset + len(payload) > entry.length
    abort = words[-1].eof in ABORT_CLASS
    for name, flag in (("abort", abort), ("overrun", overrun), ("misaligned", misaligned)):
        if flag:
            events.append(name)

    slot = key_slots[entry.key_slot]
    aligned_offset = offset & ~(BLOCK_BYTES - 1)
    new_payload = transform_payload(slot, entry.encrypt, entry.lba, aligned_offset, payload)
    crc = crc_of(raw[:HEADER_BYTES] + new_payload)
    if not crc_good:
        crc ^= MASK32
    new_raw = raw[:HEADER_BYTES] + new_payload + crc.to_bytes(4, "little")

    eof = EOF_ABORT if misaligned or overrun else words[-1].eof
    packed = frame_words(new_raw, words[0].sof, eof)
    out = [replace(new, sof=0 if position else old.sof) for position, (new, old) in enumerate(zip(packed, words))]

    update = None
    if crc_good and not (misaligned or overrun or abort):
        update = Update(header.index, header.tag, offset & MASK24, len(payload) & MASK24)
    return FrameResult(out, tuple(events), update, True)


def apply_update(value, update):
    """New entry value and counter events of an update at the context pipeline."""
    entry = ContextEntry.from_int(value)
    if not entry.valid or entry.tag != update.tag:
        return value, ("update_miss",)
    events = ()
    entry.bytes_done = (entry.bytes_done + update.length) & MASK24
    if update.offset != entry.expected_offset:
        entry.ooo_count = min(entry.ooo_count + 1, MASK16)
        events = ("out_of_order",)
    entry.expected_offset = (update.offset + update.length) & MASK24
    return entry.to_int(), events


# ring packets
@dataclass
class RingPacket:
    opcode: int
    address: int = 0
    data: int = 0
    hop: int = 0
    response: int = 0
    status: int = 0
    reserved: int = 0

    def to_words(self):
        first = (self.hop << 10) | (self.reserved & 0x0370) | (self.response << 7) | self.opcode
        data = [(self.data >> (16 * (15 - n))) & MASK16 for n in range(16)]
        return [first, self.address & MASK16] + data + [self.status & MASK16]

    @classmethod
    def from_words(cls, words):
        if len(words) != PACKET_WORDS:
            raise ValueError(f"a ring packet has {PACKET_WORDS} words")
        data = 0
        for word in words[2:18]:
            data = (data << 16) | word
        return cls(
            opcode=words[0] & 0xF,
            address=words[1],
            data=data,
            hop=words[0] >> 10,
            response=(words[0] >> 7) & 1,
            status=words[18],
            reserved=words[0] & 0x0370,
        )


def key_bytes(value):
    return value.to_bytes(32, "big")


# block
@dataclass
class Block:
    contexts: list = field(default_factory=lambda: [[0] * ENTRIES for _ in range(PORTS)])
    key_slots: list = field(default_factory=lambda: [KeySlot() for _ in range(KEY_SLOTS)])
    staging: list = field(default_factory=lambda: [bytes(32)] * 3)
    control: int = 0
    counters: list = field(default_factory=lambda: [[0] * len(COUNTERS) for _ in range(PORTS)])
    idle: list = field(default_factory=lambda: [True] * PORTS)
    cleared: list = field(default_factory=lambda: [True] * PORTS)

    def core_reset(self):
        """Core reset once the context memories are cleared; key slots survive it."""
        self.contexts = [[0] * ENTRIES for _ in range(PORTS)]
        self.staging = [bytes(32)] * 3
        self.control = 0
        self.counters = [[0] * len(COUNTERS) for _ in range(PORTS)]

    def count(self, port, events):
        for name in events:
            number = COUNTERS.index(name)
            self.counters[port][number] = (self.counters[port][number] + 1) & MASK32

    def counter(self, port, name):
        return self.counters[port][COUNTERS.index(name)]

    def lookup_and_transform(self, port, words):
        result = transform_frame(self.contexts[port], self.key_slots, words)
        self.count(port, result.events)
        return result

    def update(self, port, update):
        value, events = apply_update(self.contexts[port][update.index], update)
        self.contexts[port][update.index] = value
        self.count(port, events)
        return events

    def receive(self, port, words):
        """One frame with its lookup and, where it sends one, its update."""
        result = self.lookup_and_transform(port, words)
        if result.update is not None:
            self.update(port, result.update)
        return result

    def install_key(self, slot, key1, key2):
        self.key_slots[slot] = KeySlot.from_keys(key1, key2)

    # registers
    def read_register(self, register):
        if register == REG_CONTROL:
            return self.control
        if register == REG_STATUS:
            idle = sum(1 << port for port in range(PORTS) if self.idle[port])
            cleared = sum(1 << port for port in range(PORTS) if self.cleared[port])
            return idle | (cleared << 4)
        if register == REG_COUNTER_CLEAR:
            return 0
        port, number = divmod(register - REG_COUNTER_BASE, 16)
        if 0 <= port < PORTS and number < len(COUNTERS):
            return self.counters[port][number]
        return None

    def write_register(self, register, value):
        if register == REG_CONTROL:
            self.control = value & 0xF
            return True
        if register == REG_COUNTER_CLEAR:
            for port in range(PORTS):
                if value >> port & 1:
                    self.counters[port] = [0] * len(COUNTERS)
            return True
        return False

    # ring
    def execute(self, packet):
        """The response of the addressed node, with DONE, BUSY or ERROR."""
        answer = replace(packet, response=1, status=DONE)
        if packet.opcode in (CTX_READ, CTX_WRITE):
            port = (packet.address >> 8) & 3
            index = packet.address & 0xFF
            if not self.cleared[port]:
                return replace(answer, status=BUSY)
            if packet.opcode == CTX_READ:
                return replace(answer, data=self.contexts[port][index])
            self.contexts[port][index] = packet.data
            return answer
        if packet.opcode == KEY_STAGE:
            memory = packet.address & 3
            if memory == 3:
                return replace(answer, status=ERROR)
            self.staging[memory] = key_bytes(packet.data)
            return answer
        if packet.opcode == KEY_COMMIT:
            self.key_slots[packet.address & 0x3F] = KeySlot(*self.staging)
            return answer
        if packet.opcode == REG_READ:
            value = self.read_register(packet.address & 0xFF)
            if value is None:
                return replace(answer, status=ERROR)
            return replace(answer, data=value)
        if packet.opcode == REG_WRITE:
            if not self.write_register(packet.address & 0xFF, packet.data & MASK32):
                return replace(answer, status=ERROR)
            return answer
        return replace(answer, status=ERROR)

    def forward(self, packet):
        """What the node sends on for a whole packet that it received."""
        if packet.response:
            return packet
        if packet.hop:
            return replace(packet, hop=packet.hop - 1)
        return self.execute(packet)


# published vectors
def is_hex(text):
    return all(c in "0123456789abcdefABCDEF" for c in text)


def read_cases(path):
    """Sections of a case file, the first common and one for each vector."""
    sections = [{}]
    name = None
    with open(path) as handle:
        for line in handle:
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue
            if len(tokens) == 1 and name and is_hex(tokens[0]):
                sections[-1][name] += tokens[0]
                continue
            if tokens[0] == "vector":
                sections.append({"vector": tokens[1]})
                name = None
                continue
            name = tokens[0]
            sections[-1][name] = tokens[1] if len(tokens) > 1 else ""
    return sections


def ieee_cases(path=IEEE_CASES):
    common, *vectors = read_cases(path)
    keys = {name: bytes.fromhex(common[name]) for name in ("key1", "key2", "plaintext")}
    return {
        int(vector["vector"]): dict(keys, unit=int(vector["dun"], 16),
                                    ciphertext=bytes.fromhex(vector["ciphertext"]))
        for vector in vectors
    }


# directed vector file
RECORD_KEY = 1
RECORD_CONTEXT = 2
RECORD_RECEIVE = 3
RECORD_TRANSMIT = 4
RECORD_COUNTER = 5
RECORD_CONTEXT_AFTER = 6
RECORD_END = 0xF

VECTOR_HEADER = """\
// Generated by model/fpe_model.py (python3 model/fpe_model.py vectors); edit the
// model, not this file. IEEE 1619 XTS-AES-256 vectors 10 and 11 (IEEE Std 1619-2007,
// Annex B) pass through fpe_top as FCP_DATA frames of one 512-byte data unit each,
// encrypted and decrypted, four frames on every port. Key slot 0 holds the vectors'
// keys, and each context has LBA base = data unit number, offset 0 and length 512.
//
// Every record is one hex number of 21 digits (84 bits, for $readmemh):
//   [83:80] kind  [79:76] a  [75:64] b  [63:0] data
//
// kind  meaning                       a                          b
// 1     key value to stage            0 encrypt start,           slot[11:4], quarter[3:0]
//                                     1 decrypt start, 2 tweak
// 2     context entry to write        port                       index[11:4], quarter[3:0]
// 3     word offered on mac<a>_rx     port                       sof[11:8], eof[7:4], half[3:0]
// 4     word expected on mac<a>_tx    port                       sof[11:8], eof[7:4], half[3:0]
// 5     counter after the last frame  port                       counter number n
// 6     context entry after the last  port                       index[11:4], quarter[3:0]
//       frame's update
// 15    end of file                   0                          0
//
// A 256-bit value takes four records, quarter 3 (bits 255:192) first. Keys and
// contexts come before every frame. Each frame's receive words are followed by the
// words expected for it. data[31:0] of a half word is no byte of the frame and is 0.
"""


def record(kind, a, b, data):
    return f"{kind:01x}{a:01x}{b:03x}{data:016x}"


def value_records(kind, a, number, value):
    return [record(kind, a, (number << 4) | quarter, (value >> (64 * quarter)) & MASK64)
            for quarter in (3, 2, 1, 0)]


def vector_lines(cases):
    block = Block()
    first = cases[10]
    block.install_key(0, first["key1"], first["key2"])
    slot = block.key_slots[0]
    lines = []
    for memory, value in enumerate((slot.encrypt_start, slot.decrypt_start, slot.tweak_key)):
        lines += value_records(RECORD_KEY, memory, 0, int.from_bytes(value, "big"))

    plan = [(10, 1), (10, 0), (11, 1), (11, 0)]
    for port in range(PORTS):
        for vector, encrypt in plan:
            index = context_index(vector, encrypt)
            entry = ContextEntry(valid=1, encrypt=encrypt, key_slot=0, tag=vector_header(port, index).tag,
                                 lba=cases[vector]["unit"], length=DATA_UNIT_BYTES)
            block.contexts[port][index] = entry.to_int()
            lines += value_records(RECORD_CONTEXT, port, index, entry.to_int())

    for port in range(PORTS):
        order = plan[port:] + plan[:port]
        for sequence, (vector, encrypt) in enumerate(order):
            case = cases[vector]
            payload = case["plaintext"] if encrypt else case["ciphertext"]
            expected = case["ciphertext"] if encrypt else case["plaintext"]
            header = vector_header(port, context_index(vector, encrypt), sequence)
            words = frame_words(with_crc(header.to_bytes() + payload), 1 + sequence % 2, 2)
            result = block.receive(port, words)
            if frame_bytes(result.words)[HEADER_BYTES:-CRC_BYTES] != expected:
                raise RuntimeError(f"vector {vector} does not match its published result")
            for kind, stream in ((RECORD_RECEIVE, words), (RECORD_TRANSMIT, result.words)):
                for word in stream:
                    flags = (word.sof << 8) | (word.eof << 4) | word.half
                    lines.append(record(kind, port, flags, word.data))

    for port in range(PORTS):
        for number in range(len(COUNTERS)):
            lines.append(record(RECORD_COUNTER, port, number, block.counters[port][number]))
    for port in range(PORTS):
        for vector, encrypt in plan:
            index = context_index(vector, encrypt)
            lines += value_records(RECORD_CONTEXT_AFTER, port, index, block.contexts[port][index])
    lines.append(record(RECORD_END, 0, 0, 0))
    return lines


def context_index(vector, encrypt):
    return (vector << 4) | (1 - encrypt)


def vector_header(port, index, sequence=0):
    return Header(d_id=0x020300, s_id=0x010100 | port, f_ctl=0x080008, seq_id=sequence,
                  ox_id=((0x40 | port) << 8) | index)


def vector_text(cases=None):
    cases = cases or ieee_cases()
    return VECTOR_HEADER + "\n".join(vector_lines(cases)) + "\n"


def read_records(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0].strip()
            if line:
                value = int(line, 16)
                records.append((value >> 80, (value >> 76) & 0xF, (value >> 64) & 0xFFF, value & MASK64))
    return records


def main(argv=None):
    parser = argparse.ArgumentParser(prog="fpe_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the directed frame vector file")
    vectors.add_argument("--output", default=VECTOR_FILE)
    vectors.add_argument("--check", action="store_true",
                         help="compare with the file instead of writing it")
    arguments = parser.parse_args(argv)

    text = vector_text()
    if arguments.check:
        with open(arguments.output) as handle:
            if handle.read() != text:
                print(f"{os.path.relpath(arguments.output)} differs from the model's output", file=sys.stderr)
                return 1
        print(f"{os.path.relpath(arguments.output)} matches the model")
        return 0
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"wrote {os.path.relpath(arguments.output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
