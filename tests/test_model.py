"""Unit tests of the reference model."""

import random
import sys
from itertools import combinations
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import mfib_model as model  # noqa: E402

GENERATOR = 0x11021


def reference_crc(key, seed):
    # Remainder of (seed * x^76 + rot * x^16) by the generator, one bit at a time.
    shift = seed & 0xF
    rotated = [(key >> ((i - shift) % 76)) & 1 for i in range(76)]
    message = sum(bit << i for i, bit in enumerate(rotated))
    remainder = (seed << 76) ^ (message << 16)
    for degree in range(91, 15, -1):
        if (remainder >> degree) & 1:
            remainder ^= GENERATOR << (degree - 16)
    return remainder


def bits_of(text):
    return [(byte >> (7 - i)) & 1 for byte in text.encode() for i in range(8)]


class Bench:
    """Drives the model from per-pipe lists of beats and records its outputs."""

    def __init__(self, ways=model.WAYS):
        self.model = model.Mfib(ways)
        self.pending = [[] for _ in range(model.PIPES)]
        self.ready = []
        self.valid = []
        self.data = []

    def cycle(self, rst_n=1):
        ready, valid, data = self.model.outputs()
        self.ready.append(ready)
        self.valid.append(valid)
        self.data.append(data)
        drive = [bool(beats) and ready[pipe] is not None for pipe, beats in enumerate(self.pending)]
        beats = [beats[0] if drive[pipe] else 0 for pipe, beats in enumerate(self.pending)]
        accepted = self.model.step(rst_n, drive, beats)
        for pipe in range(model.PIPES):
            if accepted[pipe] is not None:
                self.pending[pipe].pop(0)
        return accepted

    def reset(self, length=8):
        for _ in range(length):
            self.cycle(0)

    def run(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def drain(self):
        while any(self.pending) or not self.model.idle():
            self.cycle()

    def until_ready(self):
        while self.model.outputs()[0][0] != 1:
            self.cycle()

    def results(self, pipe):
        return [(t, self.data[t][pipe]) for t in range(len(self.valid)) if self.valid[t][pipe] == 1]


def colliding_keys(count, seed=0, rng=None):
    rng = rng or random.Random(11)
    first = rng.getrandbits(76)
    target = model.hash_key(first, seed)
    keys = [first]
    while len(keys) < count:
        key = rng.getrandbits(76)
        if model.hash_key(key, seed) == target:
            keys.append(key)
    return keys


# Hash

def test_crc_check_values():
    assert model.crc16(bits_of("123456789"), 0x0000) == 0x31C3
    assert model.crc16(bits_of("123456789"), 0xFFFF) == 0x29B1


def test_key_crc_against_division():
    rng = random.Random(1)
    cases = [(0, 0), ((1 << 76) - 1, 0xFFFF), (1, 0x000F), (1 << 75, 0x0001)]
    cases += [(rng.getrandbits(76), rng.getrandbits(16)) for _ in range(300)]
    for key, seed in cases:
        assert model.key_crc(key, seed) == reference_crc(key, seed), (hex(key), hex(seed))
        crc = reference_crc(key, seed)
        assert model.hash_key(key, seed) == (crc & 7, (crc >> 3) & 0xFF)


def test_reseed_spreads_colliding_keys():
    keys = colliding_keys(12)
    assert len({model.hash_key(key, 0) for key in keys}) == 1

    # a seed that only changes the start value relabels the bucket
    relabelled = {model.hash_key(key, 0x5A30) for key in keys}
    assert len(relabelled) == 1

    # Rotations of one or two bits keep much of a colliding set together,
    # so the bound is looser there.
    for seed in (0x0001, 0x0002, 0x0007, 0x1234, 0xBEEF):
        spread = {model.hash_key(key, seed) for key in keys}
        assert len(spread) >= (3 if seed & 0xF < 3 else 10), (hex(seed), len(spread))


# Entry codeword

def test_codeword_layout():
    assert model.encode(0) == 0
    assert model.encode(1) >> 3 & 1
    assert model.encode(2) >> 5 & 1
    assert model.encode(1 << 102) >> 110 & 1
    rng = random.Random(2)
    for _ in range(200):
        data = rng.getrandbits(103)
        word = model.encode(data)
        assert word >> 111 == 0
        positions = [position for position in range(1, 111) if word >> position & 1]
        syndrome = 0
        for position in positions:
            syndrome ^= position
        assert syndrome == 0
        assert bin(word).count("1") % 2 == 0
        data_positions = [position for position in range(3, 111) if position & (position - 1)]
        assert sum((word >> position & 1) << index for index, position in enumerate(data_positions)) == data


def test_every_single_error_corrected():
    rng = random.Random(3)
    samples = [0, (1 << 103) - 1] + [rng.getrandbits(103) for _ in range(30)]
    for data in samples:
        word = model.encode(data)
        assert model.decode(word) == (model.CLEAN, data)
        for position in range(111):
            assert model.decode(word ^ 1 << position) == (model.CORRECTED, data), (hex(data), position)


def test_every_double_error_detected():
    rng = random.Random(4)
    samples = [0, (1 << 103) - 1] + [rng.getrandbits(103) for _ in range(4)]
    for data in samples:
        word = model.encode(data)
        for first, second in combinations(range(111), 2):
            status, _ = model.decode(word ^ 1 << first ^ 1 << second)
            assert status == model.DOUBLE, (hex(data), first, second)


# Table and results

def test_write_lookup_and_lower_way():
    bench = Bench()
    bench.reset()
    bench.until_ready()
    key = 0x123_4567_89AB_CDEF_0123
    bench.pending[0] += [
        model.stage_beat(key, 5),
        model.write_beat(interface=9, group=0x155, rpf_check=1),
        model.stage_beat(key, 2),
        model.write_beat(interface=7, group=0x2AA, rpf_check=1),
    ]
    bench.run(40)
    bench.pending[1] += [model.lookup_beat(key, 7), model.lookup_beat(key, 9), model.lookup_beat(key ^ 1, 7)]
    bench.run(40)
    results = [data for _, data in bench.results(1)]
    assert results[0] == model.pack_result(1, 1, 7, 0x2AA)
    assert results[1] == model.pack_result(1, 0, 7, 0x2AA)
    assert results[2] == 0
    assert len(bench.results(0)) == 2


# Timing

def test_uncontended_latency():
    bench = Bench()
    bench.reset()
    bench.until_ready()
    start = len(bench.valid)
    bench.pending[2].append(model.lookup_beat(42))
    bench.run(30)
    assert [t - start for t, _ in bench.results(2)] == [22]


def test_reset_timeline():
    bench = Bench()
    bench.reset(8)
    bench.until_ready()
    assert len(bench.valid) == 8 + 264
    assert bench.ready[8 + 263] == [0] * 4

    # stream lookups, then reset mid-traffic
    for pipe in range(4):
        bench.pending[pipe] += [model.lookup_beat(pipe << 8 | n) for n in range(100)]
    bench.run(50)
    edge = len(bench.valid)
    bench.reset(8)
    bench.drain()
    assert bench.ready[edge + 2] == [1] * 4
    assert all(bench.ready[t] == [0] * 4 for t in range(edge + 3, edge + 8 + 264))
    assert bench.ready[edge + 8 + 264] == [1] * 4
    assert any(bench.valid[edge + 3])
    assert all(bench.valid[t] == [0] * 4 for t in range(edge + 4, edge + 8 + 264))

    # every accepted beat gets a result or was in flight at the reset
    for pipe in range(4):
        accepted = [request for request in bench.model.requests if request.pipe == pipe]
        dropped = [request for request in accepted if request.dropped]
        assert len(bench.results(pipe)) == len(accepted) - len(dropped)
        assert all(request.accepted <= edge + 2 for request in dropped)


# Flow control

def test_credit_rule_never_overfills_a_queue():
    bench = Bench()
    bench.reset()
    bench.until_ready()
    rng = random.Random(5)
    hot = [key for key in (rng.getrandbits(76) for _ in range(4000)) if model.hash_key(key, 0)[0] in (2, 6)]
    for pipe in range(4):
        bench.pending[pipe] += [model.lookup_beat(key) for key in rng.sample(hot, 300)]
    for _ in range(600):
        bench.cycle()
        if rng.random() < 0.3:
            bench.pending[rng.randrange(4)].insert(0, model.lookup_beat(rng.getrandbits(76)))
    bench.drain()
    requests = [request for request in bench.model.requests if request.issue is not None]
    assert len(requests) > 1000

    occupancy = {}
    for request in requests:
        assert request.issue + 2 <= request.dequeue <= request.issue + 9
        for t in range(request.issue + 2, request.dequeue + 1):
            occupancy[request.shard, t] = occupancy.get((request.shard, t), 0) + 1
    # Every entry is used, the one freed by a dequeue in the same cycle too
    assert max(occupancy.values()) == model.QUEUE_DEPTH

    for pipe in range(4):
        issued = sorted(request.issue for request in requests if request.pipe == pipe)
        assert [t for t, _ in bench.results(pipe)] == [t + 20 for t in issued]


def throughput(shards, cycles=1500, window=1000):
    bench = Bench()
    bench.reset()
    bench.until_ready()
    rng = random.Random(6)
    keys = [key for key in (rng.getrandbits(76) for _ in range(20000)) if model.hash_key(key, 0)[0] in shards]
    for pipe in range(4):
        bench.pending[pipe] += [model.lookup_beat(key) for key in rng.sample(keys, cycles)]
    bench.run(cycles)
    end = len(bench.valid)
    return sum(sum(valid) for valid in bench.valid[end - window:]) / window


def test_uniform_throughput():
    assert throughput(range(8)) >= 3.99


def test_hot_shard_throughput():
    assert throughput([3]) >= 0.99
