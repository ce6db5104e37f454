import binascii
from itertools import count

import pytest

from dta_model import (AGE_LIMIT, CTRL, PACE_DEPTH, SLICE_STATS, STATUS,
                       TICK_SHIFT, Cause, Dta, Event, Report, crc16,
                       crc16_bits, steer)


def keys_in_one_set(number, start=1):
    found = {}
    for key in count(start):
        found.setdefault(steer(key), []).append(key)
        for place, keys in found.items():
            if len(keys) == number:
                return place, keys


def fill_set(dta, keys, **fields):
    for key in keys:
        dta.event(0, Event(key=key, **fields))


def test_crc_check_value():
    assert crc16_bits(int.from_bytes(b"123456789", "big"), 72) == 0x29B1


@pytest.mark.parametrize("key", [0, 1, 0x0123456789ABCDEF0123456789, (1 << 104) - 1])
def test_crc_matches_library(key):
    assert crc16(key) == binascii.crc_hqx(key.to_bytes(13, "big"), 0xFFFF)


def test_steering_fields():
    key = 0x00DEADBEEF00C0FFEE00123456
    crc = binascii.crc_hqx(key.to_bytes(13, "big"), 0xFFFF)
    assert steer(key) == (crc & 3, (crc >> 2) & 0xFF)


def test_byte_count_full_restarts_entry():
    dta = Dta()
    length = (1 << 18) - 1
    fits = ((1 << 32) - 1) // length
    for _ in range(fits + 1):
        dta.event(1, Event(key=7, port=3, length=length))
    slice_index, set_index = steer(7)

    [report] = dta.queue
    assert report.cause == Cause.COUNT_FULL
    assert report.packets == fits
    assert report.bytes == fits * length
    assert report.key_word == Event(key=7, port=3).key_word

    entry = next(e for e in dta.slices[slice_index].table[set_index] if e is not None)
    assert (entry.packets, entry.bytes) == (1, length)
    stats = [dta.read(SLICE_STATS + 16 * slice_index + 4 * i) for i in range(4)]
    assert stats == [fits, 1, 1, 0]


def test_capacity_tie_goes_to_lowest_way():
    dta = Dta()
    (slice_index, set_index), keys = keys_in_one_set(dta.ways + 1)
    fill_set(dta, keys[:dta.ways])
    dta.event(0, Event(key=keys[dta.ways]))

    [report] = dta.queue
    assert (report.cause, report.way, report.key_word) == (Cause.CAPACITY, 0, keys[0])
    row = dta.slices[slice_index].table[set_index]
    assert row[0].key == keys[dta.ways]


def test_capacity_takes_oldest_way():
    dta = Dta()
    dta.write(TICK_SHIFT, 6)
    (slice_index, set_index), keys = keys_in_one_set(dta.ways + 1)
    fill_set(dta, keys[:dta.ways])
    dta.advance(64 * 5)
    fill_set(dta, [keys[0]] + keys[2:dta.ways])
    dta.event(0, Event(key=keys[dta.ways]))

    [report] = dta.queue
    assert (report.way, report.key_word, report.last_seen) == (1, keys[1], 0)


def test_miss_behind_fill_reports_the_fill():
    dta = Dta()
    (slice_index, set_index), keys = keys_in_one_set(dta.ways + 2)
    fill_set(dta, keys[:dta.ways])

    # a fills way 0 on a tie, and b behind it takes the same way again
    a = Event(key=keys[dta.ways], port=9, queue=2, reason=5, length=100)
    b = Event(key=keys[dta.ways + 1], length=200)
    dta.event(0, a)
    dta.event(1, b)

    first, second = dta.queue
    assert (first.way, first.key_word) == (0, keys[0])
    assert (second.way, second.key_word) == (0, a.key_word)
    assert (second.packets, second.bytes) == (1, 100)
    assert second.seq == first.seq + 1


def test_hit_behind_fill_keeps_creator_fields():
    dta = Dta()
    (slice_index, set_index), keys = keys_in_one_set(1)
    dta.event(0, Event(key=keys[0], port=1, length=10))
    dta.event(2, Event(key=keys[0], port=4, length=20))

    [entry] = [e for e in dta.slices[slice_index].table[set_index] if e is not None]
    assert (entry.packets, entry.bytes) == (2, 30)
    assert entry.key_word == Event(key=keys[0], port=1).key_word


def test_aging_visit_saturates_and_evicts():
    dta = Dta()
    dta.write(TICK_SHIFT, 6)
    dta.write(AGE_LIMIT, 100)
    (slice_index, set_index), keys = keys_in_one_set(2)
    fill_set(dta, keys)
    dta.advance(64 * 3000)
    assert dta.visit(slice_index, set_index) == []
    row = dta.slices[slice_index].table[set_index]
    assert [dta.slices[slice_index].age(e) for e in row[:2]] == [2048, 2048]

    dta.write(CTRL, 0x3)
    [report] = dta.visit(slice_index, set_index)
    assert (report.cause, report.way) == (Cause.AGING, 0)
    assert dta.visit(slice_index, set_index, report_room=False) == []


def test_flush_order():
    dta = Dta()
    (slice_index, set_index), keys = keys_in_one_set(3)
    fill_set(dta, keys)
    dta.write(0x0004, 1)
    reports = [r for r in dta.queue if r.slice == slice_index]
    assert [(r.set, r.way, r.cause) for r in reports] == [(set_index, w, Cause.FLUSH) for w in range(3)]


def test_report_layout_round_trip():
    report = Report(key_word=(1 << 128) - 1, packets=5, bytes=1000, last_seen=0xABC,
                    cause=Cause.AGING, slice=2, way=3, set=0x5A, time=0x12345678,
                    seq=(1 << 17) - 1)
    data = report.to_bits()
    assert data >> 239 == (1 << 17) - 1
    assert (data >> 128) & ((1 << 64) - 1) == report.state_word
    assert Report.from_bits(data) == report


def test_register_reset_and_clamps():
    dta = Dta()
    assert [dta.read(a) for a in (0x0, 0x4, 0x8, 0xC, 0x10, 0x14, 0x18)] == [1, 0, 1024, 10, 256, 16, 1]
    dta.write(TICK_SHIFT, 3)
    dta.write(PACE_DEPTH, 0)
    assert (dta.read(TICK_SHIFT), dta.read(PACE_DEPTH)) == (6, 1)
    assert dta.read(0x0400) == 0
    dta.write(STATUS, 0xFFFF)
    assert dta.read(STATUS) == 1


def test_counter_write_clears():
    dta = Dta()
    dta.event(3, Event(key=11))
    assert dta.read(0x0218) == 1
    dta.write(0x0218, 0x1234)
    assert dta.read(0x0218) == 0


def test_pacer_depth_and_rate():
    dta = Dta()
    dta.write(0x0010, 64)
    dta.write(PACE_DEPTH, 2)
    (slice_index, set_index), keys = keys_in_one_set(4)
    fill_set(dta, keys)
    dta.write(0x0004, 1)
    sent = [dta.pace() is not None for _ in range(12)]
    assert sum(sent) <= 2 + 12 * 64 // 256 + 1
    assert sent[:2] == [True, True]
