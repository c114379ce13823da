"""FS frame assembly: HLend, BWmap, PLOAMs, XGEM packing, idle fill and BIP-32."""

from collections import deque
from dataclasses import dataclass, field

import hec

FS_FRAME_BYTES = 135432
FS_FRAME_BEATS = 8465
HEADER_SPACE = FS_FRAME_BYTES - 8
PLOAM_BYTES = 48
XGEM_HEADER_BYTES = 8
IDLE_PORT = 0xFFFF
SDU_BYTES_MAX = 4096


@dataclass
class Sdu:
    port_id: int
    data: bytes


@dataclass
class SduQueue:
    """SDUs in arrival order. The head may already have sent a fragment."""
    pending: deque = field(default_factory=deque)
    head_sent: int = 0

    def push(self, sdu):
        if not 1 <= len(sdu.data) <= SDU_BYTES_MAX:
            raise ValueError(f"SDU length {len(sdu.data)}")
        self.pending.append(sdu)

    def __len__(self):
        return len(self.pending)


@dataclass
class XgemFrame:
    offset: int
    header: int
    pli: int
    port_id: int
    last: int


@dataclass
class FsFrame:
    data: bytes
    xgem: list
    map_count: int
    ploam_count: int

    def words(self):
        return [int.from_bytes(self.data[k:k + 4], "big") for k in range(0, len(self.data), 4)]

    @property
    def bip(self):
        return int.from_bytes(self.data[-4:], "big")


def payload_space(map_count, ploam_count):
    return HEADER_SPACE - 8 * map_count - PLOAM_BYTES * ploam_count


def padded(length):
    return (length + 3) // 4 * 4


def bip32(data):
    value = 0
    for k in range(0, len(data), 4):
        value ^= int.from_bytes(data[k:k + 4], "big")
    return value


class Packer:
    def __init__(self, queue, space):
        self.queue = queue
        self.remaining = space
        self.out = bytearray()
        self.base = 0
        self.xgem = []
        self.started_beat = -1

    def put(self, port_id, payload, last):
        header = hec.xgem_header(len(payload), port_id, last)
        self.xgem.append(XgemFrame(self.base + len(self.out), header, len(payload), port_id, int(last)))
        self.out += header.to_bytes(8, "big")
        self.out += payload
        self.out += bytes(padded(len(payload)) - len(payload))
        self.remaining -= XGEM_HEADER_BYTES + padded(len(payload))

    def idle(self, size):
        self.put(IDLE_PORT, bytes(size - XGEM_HEADER_BYTES), True)

    def beat(self):
        return (self.base + len(self.out)) // 16

    def send(self, length, last):
        self.started_beat = self.beat()
        sdu = self.queue.pending[0]
        start = self.queue.head_sent
        self.put(sdu.port_id, sdu.data[start:start + length], last)
        if last:
            self.queue.pending.popleft()
            self.queue.head_sent = 0
        else:
            self.queue.head_sent += length

    def step(self):
        rm = self.remaining

        # The framer starts at most one SDU or fragment in a beat, and treats any
        # further boundary in that beat as if no SDU were staged.
        if not self.queue.pending or self.beat() == self.started_beat:
            self.idle(12 if rm == 12 else 8)
            return
        left = len(self.queue.pending[0].data) - self.queue.head_sent
        need = XGEM_HEADER_BYTES + padded(left)
        if need <= rm - 8 or need == rm:
            self.send(left, True)
        elif need > rm and rm >= 12:
            self.send(rm - 8, False)
        elif need == rm - 4 and rm >= 20:
            self.send(rm - 16, False)
            self.idle(8)
        else:
            self.idle(rm)

    def run(self):
        while self.remaining > 0:
            self.step()
            if self.remaining == 4 or self.remaining < 0:
                raise AssertionError(f"packer left {self.remaining} bytes")
        return bytes(self.out)


def build_frame(map_words, ploams, queue):
    """One FS frame. map_words are the 64-bit allocation structures, ploams the 48-byte messages."""
    if len(map_words) > 256 or len(ploams) > 2:
        raise ValueError("header too large")
    header = bytearray(hec.hlend(len(map_words), len(ploams)).to_bytes(4, "big"))
    for word in map_words:
        header += word.to_bytes(8, "big")
    for message in ploams:
        if len(message) != PLOAM_BYTES:
            raise ValueError("PLOAM message must be 48 bytes")
        header += message

    packer = Packer(queue, payload_space(len(map_words), len(ploams)))
    packer.base = len(header)
    payload = packer.run()

    body = bytes(header) + payload
    data = body + bip32(body).to_bytes(4, "big")
    assert len(data) == FS_FRAME_BYTES
    return FsFrame(data, packer.xgem, len(map_words), len(ploams))


def parse_frame(data):
    """Checks an FS frame and returns its map words, PLOAMs and XGEM frames."""
    if len(data) != FS_FRAME_BYTES:
        raise ValueError(f"frame of {len(data)} bytes")
    if bip32(data[:-4]) != int.from_bytes(data[-4:], "big"):
        raise ValueError("BIP-32 mismatch")
    word = int.from_bytes(data[:4], "big")
    if not hec.hlend_ok(word):
        raise ValueError("HLend HEC error")
    map_count = word >> 21
    ploam_count = (word >> 13) & 0xFF
    offset = 4
    map_words = []
    for _ in range(map_count):
        entry = int.from_bytes(data[offset:offset + 8], "big")
        if not hec.hec_ok(entry):
            raise ValueError(f"allocation HEC error at byte {offset}")
        map_words.append(entry)
        offset += 8
    ploams = []
    for _ in range(ploam_count):
        ploams.append(data[offset:offset + PLOAM_BYTES])
        offset += PLOAM_BYTES

    xgem = []
    end = FS_FRAME_BYTES - 4
    while offset < end:
        if end - offset < XGEM_HEADER_BYTES:
            raise ValueError(f"{end - offset} bytes left at the payload end")
        header = int.from_bytes(data[offset:offset + 8], "big")
        fields = hec.unpack_xgem_header(header)
        if not fields["hec_ok"]:
            raise ValueError(f"XGEM HEC error at byte {offset}")
        xgem.append(XgemFrame(offset, header, fields["pli"], fields["port_id"], fields["last"]))
        offset += XGEM_HEADER_BYTES + padded(fields["pli"])
    if offset != end:
        raise ValueError("XGEM frame crosses the trailer")
    return map_words, ploams, xgem
