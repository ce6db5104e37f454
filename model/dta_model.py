from collections import deque
from dataclasses import dataclass
from enum import IntEnum

SLICES = 4
SETS = 256
INPUTS = 4
KEY_BITS = 104
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF

PACKET_MAX = (1 << 20) - 1
BYTE_MAX = (1 << 32) - 1
STAMP_RANGE = 1 << 12
AGE_SATURATION = 2048
SEQ_RANGE = 1 << 17
TIME_RANGE = 1 << 32
COUNTER_RANGE = 1 << 32
REPORT_QUEUE_DEPTH = 64

CTRL = 0x0000
FLUSH = 0x0004
AGE_LIMIT = 0x0008
TICK_SHIFT = 0x000C
PACE_RATE = 0x0010
PACE_DEPTH = 0x0014
STATUS = 0x0018
SLICE_STATS = 0x0100
INPUT_STATS = 0x0200
REPORTS = 0x0300


class Cause(IntEnum):
    CAPACITY = 0
    AGING = 1
    FLUSH = 2
    COUNT_FULL = 3


def crc16_bits(value, width):
    crc = CRC_INIT
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16(key):
    return crc16_bits(key, KEY_BITS)


def steer(key):
    crc = crc16(key)
    return crc & 0x3, (crc >> 2) & 0xFF


@dataclass
class Event:
    key: int
    port: int = 0
    queue: int = 0
    reason: int = 0
    length: int = 64

    @property
    def key_word(self):
        return self.key | self.port << 104 | self.queue << 112 | self.reason << 120

    def to_bits(self):
        return self.key_word | self.length << 128

    @classmethod
    def from_bits(cls, data):
        return cls(key=data & ((1 << KEY_BITS) - 1),
                   port=(data >> 104) & 0xFF,
                   queue=(data >> 112) & 0xFF,
                   reason=(data >> 120) & 0xFF,
                   length=(data >> 128) & 0x3FFFF)


@dataclass
class Entry:
    key_word: int
    packets: int
    bytes: int
    last_seen: int

    @property
    def key(self):
        return self.key_word & ((1 << KEY_BITS) - 1)


@dataclass
class Report:
    key_word: int
    packets: int
    bytes: int
    last_seen: int
    cause: Cause
    slice: int
    way: int
    set: int
    time: int
    seq: int

    @property
    def state_word(self):
        return self.packets | self.bytes << 20 | self.last_seen << 52

    def to_bits(self):
        return (self.key_word
                | self.state_word << 128
                | int(self.cause) << 192
                | self.slice << 194
                | self.way << 196
                | self.set << 199
                | self.time << 207
                | self.seq << 239)

    @classmethod
    def from_bits(cls, data):
        return cls(key_word=data & ((1 << 128) - 1),
                   packets=(data >> 128) & PACKET_MAX,
                   bytes=(data >> 148) & BYTE_MAX,
                   last_seen=(data >> 180) & (STAMP_RANGE - 1),
                   cause=Cause((data >> 192) & 0x3),
                   slice=(data >> 194) & 0x3,
                   way=(data >> 196) & 0x7,
                   set=(data >> 199) & 0xFF,
                   time=(data >> 207) & (TIME_RANGE - 1),
                   seq=(data >> 239) & (SEQ_RANGE - 1))


@dataclass
class Config:
    enable: bool = True
    aging: bool = False
    age_limit: int = 1024
    tick_shift: int = 10
    pace_rate: int = 256
    pace_depth: int = 16


class Slice:
    def __init__(self, index, ways, config):
        self.index = index
        self.ways = ways
        self.config = config
        self.table = [[None] * ways for _ in range(SETS)]
        self.time = 0
        self.seq = 0
        self.hits = 0
        self.misses = 0
        self.evicts = 0
        self.aged = 0
        self.visit_set = 0

    def tick(self):
        return self.time >> self.config.tick_shift

    def stamp(self):
        return self.tick() % STAMP_RANGE

    def age(self, entry):
        return (self.stamp() - entry.last_seen) % STAMP_RANGE

    def report(self, entry, cause, set_index, way):
        report = Report(key_word=entry.key_word, packets=entry.packets,
                        bytes=entry.bytes, last_seen=entry.last_seen,
                        cause=cause, slice=self.index, way=way,
                        set=set_index, time=self.time, seq=self.seq)
        self.seq = (self.seq + 1) % SEQ_RANGE
        if cause == Cause.AGING:
            self.aged += 1
        else:
            self.evicts += 1
        return report

    def event(self, event, set_index):
        row = self.table[set_index]
        reports = []

        # hit
        for way, entry in enumerate(row):
            if entry is not None and entry.key == event.key:
                self.hits += 1
                packets = entry.packets + 1
                total = entry.bytes + event.length
                if packets > PACKET_MAX or total > BYTE_MAX:
                    reports.append(self.report(entry, Cause.COUNT_FULL, set_index, way))
                    packets = 1
                    total = event.length
                row[way] = Entry(entry.key_word, packets, total, self.stamp())
                return reports

        # miss
        self.misses += 1
        empty = [way for way, entry in enumerate(row) if entry is None]
        if empty:
            way = empty[0]
        else:
            ages = [self.age(entry) for entry in row]
            way = ages.index(max(ages))
            reports.append(self.report(row[way], Cause.CAPACITY, set_index, way))
        row[way] = Entry(event.key_word, 1, event.length, self.stamp())
        return reports

    def visit(self, set_index, report_room=True):
        row = self.table[set_index]
        ages = [None if entry is None else self.age(entry) for entry in row]

        # ages saturate before they can wrap
        for way, entry in enumerate(row):
            if entry is not None and ages[way] > AGE_SATURATION:
                entry.last_seen = (self.stamp() - AGE_SATURATION) % STAMP_RANGE

        if not (self.config.aging and report_room):
            return []
        oldest = None
        for way, age in enumerate(ages):
            if age is not None and age > self.config.age_limit:
                if oldest is None or age > ages[oldest]:
                    oldest = way
        if oldest is None:
            return []
        entry = row[oldest]
        row[oldest] = None
        return [self.report(entry, Cause.AGING, set_index, oldest)]

    def next_visit(self, report_room=True):
        set_index = self.visit_set
        self.visit_set = (self.visit_set + 1) % SETS
        return self.visit(set_index, report_room)

    def flush(self):
        reports = []
        for set_index, row in enumerate(self.table):
            for _ in range(self.ways):
                for way, entry in enumerate(row):
                    if entry is not None:
                        row[way] = None
                        reports.append(self.report(entry, Cause.FLUSH, set_index, way))
                        break
        return reports


class Pacer:
    def __init__(self, config):
        self.config = config
        self.tokens = config.pace_depth << 8

    def limit(self):
        self.tokens = min(self.tokens, self.config.pace_depth << 8)

    def cycle(self, pending):
        sent = pending and self.tokens >= 256
        if sent:
            self.tokens -= 256
        self.tokens = min(self.tokens + self.config.pace_rate, self.config.pace_depth << 8)
        return sent


class Dta:
    def __init__(self, ways=5):
        self.ways = ways
        self.reset()

    def reset(self):
        self.config = Config()
        self.slices = [Slice(index, self.ways, self.config) for index in range(SLICES)]
        self.waiting = [deque() for _ in range(SLICES)]
        self.queue = deque()
        self.pacer = Pacer(self.config)
        self.accepted = [0] * INPUTS
        self.stalls = [0] * INPUTS
        self.reports_sent = 0

    # time

    def advance(self, cycles=1):
        for slice_ in self.slices:
            slice_.time = (slice_.time + cycles) % TIME_RANGE

    # traffic

    def event(self, input_index, event):
        if isinstance(event, int):
            event = Event.from_bits(event)
        self.accepted[input_index] = (self.accepted[input_index] + 1) % COUNTER_RANGE
        slice_index, set_index = steer(event.key)
        self.waiting[slice_index].append((event, set_index))
        self.issue()
        return slice_index, set_index

    def stall(self, input_index, cycles=1):
        self.stalls[input_index] = (self.stalls[input_index] + cycles) % COUNTER_RANGE

    def issue(self):
        if not self.config.enable:
            return
        for index, slice_ in enumerate(self.slices):
            while self.waiting[index]:
                event, set_index = self.waiting[index].popleft()
                self.queue.extend(slice_.event(event, set_index))

    def visit(self, slice_index, set_index=None, report_room=True):
        slice_ = self.slices[slice_index]
        if set_index is None:
            reports = slice_.next_visit(report_room)
        else:
            reports = slice_.visit(set_index, report_room)
        self.queue.extend(reports)
        return reports

    def flush(self):
        for slice_ in self.slices:
            self.queue.extend(slice_.flush())

    def take_report(self):
        if not self.queue:
            return None
        self.reports_sent = (self.reports_sent + 1) % COUNTER_RANGE
        return self.queue.popleft()

    def pace(self):
        if self.pacer.cycle(bool(self.queue)):
            return self.take_report()
        return None

    # register port

    def read(self, address):
        address &= 0xFFFC
        config = self.config
        if address == CTRL:
            return int(config.enable) | int(config.aging) << 1
        if address == FLUSH:
            return 0
        if address == AGE_LIMIT:
            return config.age_limit
        if address == TICK_SHIFT:
            return config.tick_shift
        if address == PACE_RATE:
            return config.pace_rate
        if address == PACE_DEPTH:
            return config.pace_depth
        if address == STATUS:
            return 1 | min(len(self.queue), REPORT_QUEUE_DEPTH) << 8
        counter = self.counter(address)
        if counter is not None:
            return self.counter_value(*counter) % COUNTER_RANGE
        return 0

    def write(self, address, value):
        address &= 0xFFFC
        config = self.config
        if address == CTRL:
            config.enable = bool(value & 1)
            config.aging = bool(value & 2)
            self.issue()
        elif address == FLUSH:
            if value & 1:
                self.flush()
        elif address == AGE_LIMIT:
            config.age_limit = value & 0x7FF
        elif address == TICK_SHIFT:
            config.tick_shift = max(value & 0x1F, 6)
        elif address == PACE_RATE:
            config.pace_rate = value & 0x1FF
        elif address == PACE_DEPTH:
            config.pace_depth = max(value & 0xFF, 1)
            self.pacer.limit()
        else:
            counter = self.counter(address)
            if counter is not None:
                self.clear_counter(*counter)

    def counter(self, address):
        if SLICE_STATS <= address < SLICE_STATS + 16 * SLICES:
            offset = address - SLICE_STATS
            return ('slice', offset // 16, (offset % 16) // 4)
        if INPUT_STATS <= address < INPUT_STATS + 8 * INPUTS:
            offset = address - INPUT_STATS
            return ('input', offset // 8, (offset % 8) // 4)
        if address == REPORTS:
            return ('reports', 0, 0)
        return None

    SLICE_FIELDS = ('hits', 'misses', 'evicts', 'aged')

    def counter_value(self, group, index, field):
        if group == 'slice':
            return getattr(self.slices[index], self.SLICE_FIELDS[field])
        if group == 'input':
            return (self.accepted, self.stalls)[field][index]
        return self.reports_sent

    def clear_counter(self, group, index, field):
        if group == 'slice':
            setattr(self.slices[index], self.SLICE_FIELDS[field], 0)
        elif group == 'input':
            (self.accepted, self.stalls)[field][index] = 0
        else:
            self.reports_sent = 0
