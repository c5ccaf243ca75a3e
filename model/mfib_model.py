"""Cycle-exact reference model of mfib at its ports."""

from collections import deque
from dataclasses import dataclass
from functools import lru_cache

PIPES = 4
SHARDS = 8
BUCKETS = 256
WAYS = 8
QUEUE_DEPTH = 8
HOLDING_DEPTH = 4
RESULT_LATENCY = 20
QUEUE_WAIT_LIMIT = 7

KEY_BITS = 76
DATA_BITS = 103
CODEWORD_BITS = 111
WORD_BITS = 128
POLYNOMIAL = 0x1021

# Cycles counted from the release of the top's own reset stage (R1 + 3), so
# that ready rises at edge R1 + 263.
INIT_CYCLES = 261

KEY_MASK = (1 << KEY_BITS) - 1
CODEWORD_MASK = (1 << CODEWORD_BITS) - 1

# beat kinds
LOOKUP = "lookup"
STAGE = "stage"
WRITE = "write"
SEED = "seed"
RESERVED = "reserved"

# decode outcomes
CLEAN = "clean"
CORRECTED = "corrected"
DOUBLE = "double"


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# Hash

def rotate_key(key, amount):
    amount %= KEY_BITS
    return ((key << amount) | (key >> (KEY_BITS - amount))) & KEY_MASK


def crc16(bits, start):
    crc = start & 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= POLYNOMIAL
    return crc


@lru_cache(maxsize=1 << 16)
def key_crc(key, seed):
    rotated = rotate_key(key, seed & 0xF)
    bits = [(rotated >> i) & 1 for i in range(KEY_BITS - 1, -1, -1)]
    return crc16(bits, seed)


def hash_key(key, seed):
    crc = key_crc(key & KEY_MASK, seed & 0xFFFF)
    return crc & 0x7, (crc >> 3) & 0xFF


# Entry codeword

DATA_POSITIONS = [position for position in range(1, CODEWORD_BITS) if position & (position - 1)]
assert len(DATA_POSITIONS) == DATA_BITS


def entry_data(key, interface, group, valid, rpf_check):
    return (
        (key & KEY_MASK)
        | (interface & 0x7FF) << 76
        | (group & 0x3FFF) << 87
        | (valid & 1) << 101
        | (rpf_check & 1) << 102
    )


def syndrome(word):
    value = 0
    position = 0
    word &= CODEWORD_MASK
    while word:
        if word & 1:
            value ^= position
        word >>= 1
        position += 1
    return value


def encode(data):
    word = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            word |= 1 << position
    checks = syndrome(word)
    for k in range(7):
        if (checks >> k) & 1:
            word |= 1 << (1 << k)
    if bin(word).count("1") & 1:
        word |= 1
    return word


def extract_data(word):
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (word >> position) & 1:
            data |= 1 << index
    return data


@lru_cache(maxsize=1 << 14)
def decode(word):
    word &= CODEWORD_MASK
    parity = bin(word).count("1") & 1
    value = syndrome(word)
    if parity == 0 and value == 0:
        return CLEAN, extract_data(word)
    if parity == 1 and value < CODEWORD_BITS:
        return CORRECTED, extract_data(word ^ (1 << value))
    return DOUBLE, None


# Results

def pack_result(hit=0, rpf_pass=0, interface=0, group=0, uncorrectable=0):
    return (
        (hit & 1)
        | (rpf_pass & 1) << 1
        | (interface & 0x7FF) << 2
        | (group & 0x3FFF) << 13
        | (uncorrectable & 1) << 27
    )


def unpack_result(value):
    return {
        "hit": field(value, 0, 0),
        "rpf_pass": field(value, 1, 1),
        "interface": field(value, 12, 2),
        "group": field(value, 26, 13),
        "uncorrectable": field(value, 27, 27),
    }


# Request beats

def lookup_beat(key, interface=0):
    return (interface & 0x7FF) << 76 | (key & KEY_MASK)


def stage_beat(key, way, ignored=0):
    return 1 << 87 | 0 << 85 | (ignored & 0x3F) << 79 | (way & 7) << 76 | (key & KEY_MASK)


def write_beat(interface, group, valid=1, rpf_check=0, flip_a=None, flip_b=None, ignored=0, idle_positions=(0, 0)):
    """A flip given as None is disabled, with its position field from idle_positions."""
    beat = 1 << 87 | 1 << 85 | (ignored & ((1 << 42) - 1)) << 43
    beat |= (interface & 0x7FF) | (group & 0x3FFF) << 11 | (valid & 1) << 25 | (rpf_check & 1) << 26
    if flip_a is None:
        beat |= (idle_positions[0] & 0x7F) << 27
    else:
        beat |= (flip_a & 0x7F) << 27 | 1 << 34
    if flip_b is None:
        beat |= (idle_positions[1] & 0x7F) << 35
    else:
        beat |= (flip_b & 0x7F) << 35 | 1 << 42
    return beat


def seed_beat(seed, ignored=0):
    return 1 << 87 | 2 << 85 | (ignored & ((1 << 69) - 1)) << 16 | (seed & 0xFFFF)


def reserved_beat(ignored=0):
    return 1 << 87 | 3 << 85 | (ignored & ((1 << 85) - 1))


def beat_kind(pipe, data):
    if pipe != 0 or not (data >> 87) & 1:
        return LOOKUP
    return (STAGE, WRITE, SEED, RESERVED)[field(data, 86, 85)]


@dataclass
class Request:
    pipe: int
    kind: str
    data: int
    accepted: int
    key: int = 0
    interface: int = 0
    way: int = 0
    issue: int = None
    shard: int = None
    bucket: int = None
    dequeue: int = None
    result: int = None
    dropped: bool = False


class Mfib:
    """The block at its ports: outputs() gives the current cycle, step() takes its inputs to the next edge."""

    def __init__(self, ways=WAYS):
        self.ways = ways
        self.cycle = 0
        self.sync = [None, None]
        self.top_reset = None
        self.ready = [None] * PIPES
        self.result_valid = [None] * PIPES
        self.result_data = [None] * PIPES
        self.table = None
        self.requests = []
        self.max_occupancy = [0] * SHARDS
        self.occupancy_trace = []
        self._clear()

    def _clear(self):
        self.init_count = 0
        self.port = [None] * PIPES
        self.holding = [deque() for _ in range(PIPES)]
        self.staged_key = 0
        self.staged_way = 0
        self.seed = 0
        self.occupancy = [0] * SHARDS
        self.last_grants = [0] * SHARDS
        self.pointer = [0] * SHARDS
        self.queue = [deque() for _ in range(SHARDS)]
        self.lanes = [[] for _ in range(SHARDS)]
        self.due = [dict() for _ in range(PIPES)]
        self.releasing = [None] * PIPES

    @property
    def known(self):
        return self.top_reset is not None

    def outputs(self):
        """Outputs during the current cycle; None where they are not yet known."""
        return list(self.ready), list(self.result_valid), list(self.result_data)

    def head_shard(self, request):
        if request.kind in (SEED, RESERVED):
            return 0
        return hash_key(request.key, self.seed)[0]

    def free_credits(self, shard):
        dequeue = 1 if self.occupancy[shard] else 0
        queued = self.occupancy[shard] - dequeue + self.last_grants[shard]
        next_dequeue = 1 if queued else 0
        return QUEUE_DEPTH - queued + next_dequeue

    def step(self, rst_n, valid, data):
        t = self.cycle
        accepted = [None] * PIPES
        for pipe in range(PIPES):
            if valid[pipe] and self.ready[pipe] is None:
                raise ValueError(f"cycle {t}: pipe {pipe} valid while ready is unknown")
            if valid[pipe] and self.ready[pipe]:
                kind = beat_kind(pipe, data[pipe])
                accepted[pipe] = Request(pipe, kind, data[pipe], t)
                self.requests.append(accepted[pipe])

        if self.known:
            self._top_cycle(t, accepted)

        # reset pipeline
        sync_out = self.sync[1]
        top_reset = self.top_reset
        self.sync = [rst_n, self.sync[0]]
        self.top_reset = sync_out
        if top_reset == 0:
            self._reset_top()
        if sync_out == 0:
            self.ready = [0] * PIPES
        self.cycle += 1
        return accepted

    def _reset_top(self):
        for requests in self._in_flight():
            for request in requests:
                request.dropped = True
        self._clear()
        self.table = [[[0] * self.ways for _ in range(BUCKETS)] for _ in range(SHARDS)]
        self.result_valid = [0] * PIPES
        self.result_data = [0] * PIPES

    def _in_flight(self):
        yield [request for request in self.port if request is not None and request.kind != STAGE]
        for buffer in self.holding:
            yield buffer
        for queue in self.queue:
            yield queue
        for lane in self.lanes:
            yield lane
        for due in self.due:
            yield due.values()
        yield [request for request in self.releasing if request is not None]

    def _top_cycle(self, t, accepted):
        holding_before = [len(buffer) for buffer in self.holding]
        port_before = [request is not None for request in self.port]

        # grant
        requesting = [[] for _ in range(SHARDS)]
        for pipe in range(PIPES):
            if self.holding[pipe]:
                head = self.holding[pipe][0]
                requesting[self.head_shard(head)].append(pipe)
        grants = [[] for _ in range(SHARDS)]
        new_seed = None
        for shard in range(SHARDS):
            if not requesting[shard]:
                continue
            order = sorted(requesting[shard], key=lambda pipe: (pipe - self.pointer[shard]) % PIPES)
            granted = order[: self.free_credits(shard)]
            for pipe in granted:
                request = self.holding[pipe].popleft()
                request.issue = t
                request.shard = shard
                if request.kind in (LOOKUP, WRITE):
                    request.bucket = hash_key(request.key, self.seed)[1]
                if request.kind == SEED:
                    new_seed = field(request.data, 15, 0)
                grants[shard].append(request)
            if granted:
                self.pointer[shard] = (granted[-1] + 1) % PIPES

        # shards
        for shard in range(SHARDS):
            assert len(self.queue[shard]) == self.occupancy[shard]
            if self.queue[shard]:
                self._serve(self.queue[shard].popleft(), t)
            self.queue[shard].extend(self.lanes[shard])
            assert len(self.queue[shard]) <= QUEUE_DEPTH, f"cycle {t}: shard {shard} queue overflow"
            self.max_occupancy[shard] = max(self.max_occupancy[shard], len(self.queue[shard]))
            dequeue = 1 if self.occupancy[shard] else 0
            self.occupancy[shard] += self.last_grants[shard] - dequeue
            self.last_grants[shard] = len(grants[shard])
        self.lanes = grants
        self.occupancy_trace.append(list(self.occupancy))
        if new_seed is not None:
            self.seed = new_seed

        # port register into holding buffer
        staged = (self.staged_key, self.staged_way)
        for pipe in range(PIPES):
            request = self.port[pipe]
            if request is None:
                continue
            if request.kind == STAGE:
                staged = (field(request.data, 75, 0), field(request.data, 78, 76))
                continue
            if request.kind == LOOKUP:
                request.key = field(request.data, 75, 0)
                request.interface = field(request.data, 86, 76)
            elif request.kind == WRITE:
                request.key = self.staged_key
                request.way = self.staged_way
            self.holding[pipe].append(request)
            assert len(self.holding[pipe]) <= HOLDING_DEPTH, f"cycle {t}: pipe {pipe} holding buffer overflow"
        self.staged_key, self.staged_way = staged
        self.port = accepted

        # ready
        if self.top_reset == 1:
            self.init_count = min(self.init_count + 1, INIT_CYCLES)
        else:
            self.init_count = 0
        for pipe in range(PIPES):
            load = holding_before[pipe] + port_before[pipe] + (accepted[pipe] is not None)
            self.ready[pipe] = int(self.init_count >= INIT_CYCLES and load <= HOLDING_DEPTH - 1)

        # release
        for pipe in range(PIPES):
            request = self.due[pipe].pop(t + 1, None)
            self.releasing[pipe] = request
            self.result_valid[pipe] = int(request is not None)
            self.result_data[pipe] = request.result if request is not None else 0

    def _serve(self, request, t):
        request.dequeue = t
        assert t - request.issue - 2 <= QUEUE_WAIT_LIMIT, f"cycle {t}: request waited too long"
        if request.kind == LOOKUP:
            request.result = self._lookup(request)
        else:
            request.result = 0
            if request.kind == WRITE:
                self._write(request)
        self.due[request.pipe][request.issue + RESULT_LATENCY] = request

    def _lookup(self, request):
        ways = self.table[request.shard][request.bucket]
        uncorrectable = 0
        hit = None
        for word in ways:
            status, data = decode(word)
            if status == DOUBLE:
                uncorrectable = 1
                continue
            if hit is None and field(data, 101, 101) and field(data, 75, 0) == request.key:
                hit = data
        if hit is None:
            return pack_result(uncorrectable=uncorrectable)
        expected = field(hit, 86, 76)
        rpf_pass = int(not field(hit, 102, 102) or request.interface == expected)
        return pack_result(1, rpf_pass, expected, field(hit, 100, 87), uncorrectable)

    def _write(self, request):
        if request.way >= self.ways:
            return
        beat = request.data
        data = entry_data(request.key, field(beat, 10, 0), field(beat, 24, 11), field(beat, 25, 25), field(beat, 26, 26))
        word = encode(data)
        if field(beat, 34, 34):
            word ^= 1 << field(beat, 33, 27)
        if field(beat, 42, 42):
            word ^= 1 << field(beat, 41, 35)
        self.table[request.shard][request.bucket][request.way] = word

    def idle(self):
        """True when no request is anywhere in the block."""
        if not self.known:
            return True
        busy = any(self.port) or any(self.holding) or any(self.queue) or any(self.lanes)
        return not busy and not any(self.due) and not any(self.result_valid)
