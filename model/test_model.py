"""Self-checks of the reference model, run with python3 -m pytest model."""

import pytest

import cases
import hec
from builder import build_map
from dba import CLASS_ASSURED, CLASS_BEST_EFFORT, CLASS_FIXED, Config, Tables, descriptor, fixed_entry, run_passes
from framer import FS_FRAME_BYTES, Packer, Sdu, SduQueue, build_frame, parse_frame
from frames import Block


def test_hec_of_zero_is_zero():
    assert hec.hec13(0) == 0
    assert hec.hec_ok(0)


def test_hec_detects_every_single_bit_error():
    word = hec.allocation(0x1234, start=777, grant=96)
    assert hec.hec_ok(word)
    for bit in range(64):
        assert not hec.hec_ok(word ^ (1 << bit))


def test_corrupted_vector_fails():
    word = hec.protect(0x2AAAA5555AAAA)
    with pytest.raises(AssertionError):
        assert hec.hec_ok(word ^ (1 << 40))


def test_allocation_fields():
    fields = hec.unpack_allocation(hec.allocation(0x3FFF, start=38879, grant=1, dbru=0))
    assert fields == {"alloc_id": 0x3FFF, "dbru": 0, "ploamu": 0, "start": 38879, "grant": 1, "hec_ok": True}


@pytest.mark.parametrize("space", range(8, 121, 8))
def test_packer_never_leaves_four_bytes(space):
    for length in range(1, 60):
        queue = SduQueue()
        queue.push(Sdu(7, bytes(length)))
        queue.push(Sdu(8, bytes(length + 3)))
        packer = Packer(queue, space)
        payload = packer.run()
        assert len(payload) == space


def test_frame_carries_sdus_in_order():
    queue = SduQueue()
    sdus = [Sdu(0x100 + k, bytes((k + n) & 0xFF for n in range(length)))
            for k, length in enumerate([1, 4, 13, 4096, 1500, 2])]
    for sdu in sdus:
        queue.push(sdu)
    frame = build_frame([hec.allocation(5, 0, 100, dbru=0)], [bytes(48)], queue)
    assert len(frame.data) == FS_FRAME_BYTES

    map_words, ploams, xgem = parse_frame(frame.data)
    assert len(map_words) == 1 and len(ploams) == 1
    received = [x for x in xgem if x.port_id != 0xFFFF]
    assert [x.port_id for x in received] == [sdu.port_id for sdu in sdus]
    for x, sdu in zip(received, sdus):
        assert frame.data[x.offset + 8:x.offset + 8 + x.pli] == sdu.data


def test_one_sdu_starts_in_a_beat():
    queue = SduQueue()
    for k in range(4):
        queue.push(Sdu(k, bytes([k])))
    frame = build_frame([], [], queue)
    starts = [x.offset // 16 for x in frame.xgem if x.port_id != 0xFFFF]
    assert starts == [0, 1, 2, 3]
    assert [x.offset for x in frame.xgem[:4]] == [4, 16, 28, 36]
    assert frame.xgem[2].port_id == 0xFFFF and frame.xgem[2].pli == 0


def test_bip_detects_a_corrupted_byte():
    frame = build_frame([], [], SduQueue())
    damaged = bytearray(frame.data)
    damaged[1000] ^= 0x10
    with pytest.raises(ValueError, match="BIP"):
        parse_frame(bytes(damaged))


def test_fragment_continues_in_next_frame():
    case = cases.frame_ends()
    block, _ = cases.start_block(case)
    first = block.send(block.build(case.first_map))
    second = block.send(block.build(case.first_map + 1))
    tail = [x for x in first.xgem if x.port_id != 0xFFFF][-1]
    head = second.xgem[0]
    assert tail.last == 0 and head.port_id == tail.port_id and head.last == 1


def test_adjacent_windows_are_both_passed():
    block = Block(config=Config(guard_words=8, min_burst=400))
    desc = block.tables.desc
    desc[0] = descriptor(0x10, 1, CLASS_ASSURED, assured=5842)
    desc[1] = descriptor(0x11, 2, CLASS_ASSURED, assured=5842)
    desc[2] = descriptor(0x12, 4, CLASS_ASSURED, assured=300)
    desc[3] = descriptor(0x13, 4, CLASS_ASSURED, assured=300)
    desc[40] = descriptor(0x40, 5, CLASS_FIXED)
    desc[41] = descriptor(0x41, 5, CLASS_ASSURED, assured=80)
    block.tables.fixed[0] = fixed_entry(12000, 400, owner=40, group_first=40, group_length=2)
    block.tables.fixed[1] = fixed_entry(12500, 300, owner=40, group_first=40, group_length=2)
    for index, words in [(0, 5842), (1, 5842), (2, 300), (3, 300), (41, 80)]:
        block.tables.report(index, words)

    # The accumulator stands at 11,700 when ONU 4 asks for 608 words
    built = block.build(1)
    placed = [(entry.index, entry.start, entry.grant) for entry in built.entries]
    assert placed == [(0, 0, 5842), (1, 5850, 5842), (40, 12000, 400), (40, 12500, 300),
                      (41, 12808, 80), (2, 12896, 300), (3, 13196, 300)]


def test_zero_report_is_polled_every_2_power_p_frames():
    block = Block()
    block.tables.desc[6] = descriptor(0x66, 1, CLASS_BEST_EFFORT, maximum=100, poll=2)
    polled = [number for number in range(1, 13) if block.build(number).entries]
    assert polled == [2, 6, 10]


def test_entries_never_exceed_map_size():
    tables = Tables()
    for i in range(512):
        tables.desc[i] = descriptor(i, i // 16, CLASS_BEST_EFFORT, maximum=30)
        tables.report(i, 500)
    tables.fixed[0] = fixed_entry(100, 50, owner=0, group_first=0, group_length=16)
    config = Config(guard_words=2)
    run_passes(tables, config, 1, 0, 0)
    granted = sum(1 for word in tables.cred if word >> 24 & 0xFFFF)
    built = build_map(tables, config, 1, 0, 0, 0)
    assert granted == 255
    assert len(built.entries) <= 256
