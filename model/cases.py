#!/usr/bin/env python3
# ---------------------------------------------------------------------
# cases.py
# Test case generator for the top-level testbench
# ---------------------------------------------------------------------

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import capelin_model as model

# ---------------------------------------------------------------------
# File formats
# ---------------------------------------------------------------------

# Input line: op[199:197] counted[196] last[195] first[194] kind[193:192] data[191:0]
OP_BEAT = 0
OP_IDLE = 1
OP_RESET = 2
OP_HOLD = 3
OP_HEADER = 4
OP_END = 7

# Output line: op[79:76] first[73] last[72] scale[71:68] user[67:64] data[63:0]
OUT_BEAT = 0
OUT_RESET = 1
OUT_END = 2

FLAG_THROUGHPUT = 1
FLAG_LATENCY = 2

RESET_CYCLES = 4
SCALE = 0.28
REFERENCE = 23170
ORTHOGONAL_GAINS = (0.65, 0.72)
ORTHOGONAL_DATA = 0.25


def quantize(value):
    return int(max(-32768, min(32767, round(value * 32768))))


def pack_sample(antennas, references=None):
    word = 0
    for a, value in enumerate(antennas):
        word |= model.pack_complex((quantize(value.real), quantize(value.imag))) << (32 * a)
    if references is not None:
        for u, value in enumerate(references):
            word |= model.pack_complex(value) << (128 + 32 * u)
    return word


# ---------------------------------------------------------------------
# Channel and data
# ---------------------------------------------------------------------

class Scene:
    """Channels of the user pairs and the data of every block."""

    def __init__(self, rng, sigma):
        self.rng = rng
        self.sigma = sigma
        self.channels = {}
        self.data = {}
        self.received = {}
        self.modes = {}

    def channel(self, nb, users):
        key = (nb, users)
        mode = self.modes.get(nb)
        if key not in self.channels and mode == "zero":
            self.channels[key] = np.zeros((72, 4, 2), dtype=complex)

        # A high-gain pair, user 1 a quarter turn from user 0 with the sign
        # alternating by antenna, makes the Gram matrix nearly diagonal.
        # Even PRBs at 0.65 put the top bit of the determinant (Q26) at 27.
        # Odd PRBs at 0.72 and a phase of 22.5 degrees put it at 28 with
        # every received component still inside -1 to +1.
        if key not in self.channels and mode == "orthogonal":
            frequencies = np.arange(72)[:, None]
            offsets = self.rng.uniform(size=4)[None, :]
            slopes = self.rng.uniform(-8.0, 8.0, size=4)[None, :]
            quadrants = self.rng.integers(0, 4, size=4)[None, :]
            sloped = ORTHOGONAL_GAINS[0] * np.exp(
                2j * np.pi * (offsets + slopes * frequencies / 1024.0))
            fixed = ORTHOGONAL_GAINS[1] * np.exp(0.5j * np.pi * (quadrants + 0.25))
            response = np.zeros((72, 4, 2), dtype=complex)
            response[:, :, 0] = np.where((frequencies // 12) % 2 == 1, fixed, sloped)
            response[:, :, 1] = 1j * np.array([1, -1, 1, -1])[None, :] * response[:, :, 0]
            self.channels[key] = response
        if key not in self.channels:
            delays = np.array([0.0, 2.0, 5.0, 11.0])
            powers = np.exp(-np.arange(4) / 1.5)
            powers /= powers.sum()
            frequencies = np.arange(72)[:, None]
            response = np.zeros((72, 4, 2), dtype=complex)
            for u in range(2):
                gain = SCALE * 2.0 ** self.rng.uniform(-3.0, 0.0)
                for a in range(4):
                    taps = (self.rng.normal(size=4) + 1j * self.rng.normal(size=4)) * np.sqrt(powers / 2)
                    phases = np.exp(-2j * np.pi * frequencies * delays[None, :] / 1024.0)
                    response[:, a, u] = gain * (phases @ taps)

            # Strong channels clip at the input, and nearly equal ones make
            # the Gram matrix close to singular.
            if mode == "strong":
                response *= 1.6 / SCALE
            if mode == "collinear":
                response[:, :, 1] = response[:, :, 0] * (0.9 + 0.02j)
            self.channels[key] = response
        return self.channels[key]

    def symbols(self, block, user, data_symbol, points):
        key = (block, user, data_symbol)
        if key not in self.data:
            bits = self.rng.integers(0, 2, size=(points, 2))
            self.data[key] = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / math.sqrt(2)
        return self.data[key]

    # Data of the high-gain pair is sent at a quarter amplitude to keep
    # every received component inside -1 to +1.
    def amplitude(self, nb):
        return ORTHOGONAL_DATA if self.modes.get(nb) == "orthogonal" else 1.0

    def noise(self, size, nb=None):
        if self.modes.get(nb) == "zero":
            return np.zeros(size, dtype=complex)
        return self.sigma * (self.rng.normal(size=size) + 1j * self.rng.normal(size=size))


def qpsk_reference(rng):
    return (REFERENCE * int(rng.choice([-1, 1])), REFERENCE * int(rng.choice([-1, 1])))


# ---------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, sigma=0.01, in_stall=0, out_stall=0, drain=3000, flags=0,
                 arithmetic=None, filler=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.scene = Scene(self.rng, sigma)
        self.model = model.Receiver(arithmetic)
        self.events = []
        self.in_stall = in_stall
        self.out_stall = out_stall
        self.drain = drain
        self.flags = flags
        self.filler = filler
        self.cycles = 0

    # Configuration

    def noise_level(self):
        return int(round(2 * self.scene.sigma ** 2 * 8192))

    def config(self, *beats, first_flag=True):
        words = []
        for beat in beats:
            if isinstance(beat, int):
                words.append(beat)
                continue
            settings = {"first": 0, "prbs": 1, "user0": 0, "user1": 1, "rep": 0, "weight": 2,
                        "noise": self.noise_level()}
            settings.update(beat)
            words.append(model.config_word(**settings))
        for index, word in enumerate(words):
            first = first_flag and index == 0
            last = index == len(words) - 1
            self._beat(model.KIND_CONFIG, first, last, word, False)

    def reserved(self, count):
        for _ in range(count):
            self._beat(3, False, False, int(self.rng.integers(0, 1 << 62)), False)

    # Stream control

    def idle(self, cycles):
        self.events.append((OP_IDLE, cycles))
        self.cycles += cycles

    def hold_output(self, cycles):
        self.events.append((OP_HOLD, cycles))

    def reset(self, cycles=RESET_CYCLES):
        self.events.append((OP_RESET, cycles))
        self.model.reset()
        self.cycles += cycles + 10

    def _beat(self, kind, first, last, data, counted):
        self.events.append((OP_BEAT, kind, int(first), int(last), data, int(counted)))
        status = self.model.beat(kind, bool(first), bool(last), data)
        self.cycles += 12 if status in ("data", "dmrs") else 1
        return status

    # Subframe

    def subframe(self, length=576, lengths=None, stop=None, reset_at=None, bursts=None,
                 packet_after=None, packet=None, gaps=None, packet_inside=None):
        """One subframe of samples.

        length trims every symbol, lengths maps a stream symbol to its own length,
        stop=(symbol, beat) ends the subframe there without in_last, reset_at=(symbol,
        beat) resets before that beat and carries on with the stale rest of the
        subframe, bursts=(size, gap, symbols) idles after every size allocated beats,
        gaps maps a stream symbol to idle cycles ahead of it, and
        packet_inside=(symbol, beat, packet) sends a packet inside a symbol.
        """
        frame = self.model.preview()
        segment = len(self.model.segments)
        references = {}
        lengths = lengths or {}

        for symbol in range(model.SYMBOLS):
            count = lengths.get(symbol, length)
            if gaps and gaps.get(symbol):
                self.idle(gaps[symbol])
            allocated_in_burst = 0
            for s in range(count):
                if stop == (symbol, s):
                    return
                if reset_at == (symbol, s):
                    self.reset()
                if packet_inside and packet_inside[:2] == (symbol, s):
                    self.config(*packet_inside[2])
                kind = model.KIND_DMRS if symbol < 2 else model.KIND_DATA
                word, allocated = self._sample(frame, segment, symbol, s, references)
                counted = allocated and symbol >= 2
                self._beat(kind, symbol == 0 and s == 0, s == count - 1, word, counted)
                if bursts and allocated and symbol in bursts[2]:
                    allocated_in_burst += 1
                    if allocated_in_burst == bursts[0]:
                        allocated_in_burst = 0
                        self.idle(bursts[1])
            if packet_after == symbol:
                self.config(*packet)

    def _sample(self, frame, segment, symbol, s, references):
        nb = s // 72
        prb = (s % 72) // 12
        entry = frame[nb] if nb < len(frame) else None
        rng = self.rng

        if entry is None or not model.Receiver._allocated(entry, prb):
            if not self.filler:
                return 0, False
            antennas = SCALE * 0.7 * (rng.normal(size=4) + 1j * rng.normal(size=4))
            refs = [qpsk_reference(rng), qpsk_reference(rng)] if symbol < 2 else None
            return pack_sample(antennas, refs), False

        allocation = entry["allocation"]
        users = (allocation["user0"], allocation["user1"])
        response = self.scene.channel(nb, users)[s - 72 * nb]
        block = (segment, nb, entry["block"])
        point = s - 72 * nb - 12 * allocation["first"]
        points = entry["points"]

        if symbol < 2:
            # Orthogonal pairs share the reference, and the cover of
            # symbol 10 separates them.
            if s not in references:
                first = qpsk_reference(rng)
                if self.scene.modes.get(nb) == "orthogonal":
                    references[s] = [first, first]
                else:
                    references[s] = [first, qpsk_reference(rng)]
            refs = list(references[s])
            if symbol == 1:
                refs[1] = (-refs[1][0], -refs[1][1])
            values = np.array([complex(*r) / 32768 for r in refs])
            antennas = response @ values + self.scene.noise(4, nb)
            return pack_sample(antennas, refs), True

        data_symbol = symbol - 2
        transmitted = []
        for u in range(2):
            x = self.scene.symbols(block, u, data_symbol, points)
            transmitted.append(self.scene.amplitude(nb) * np.fft.fft(x)[point] / math.sqrt(points))
        antennas = response @ np.array(transmitted) + self.scene.noise(4, nb)
        word = pack_sample(antennas)
        key = (block, data_symbol)
        self.scene.received.setdefault(key, {}).setdefault(entry["rep_index"], {})[point] = (
            [model.unpack_complex(word, 32 * a) for a in range(4)], response)
        return word, True

    # Output files

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        segments = self.model.finish()
        stall = 1.0 / (1.0 - self.in_stall / 100.0) / (1.0 - self.out_stall / 100.0)
        watchdog = int(self.cycles * stall * 2) + 20 * self.drain + 50000
        for event in self.events:
            if event[0] == OP_HOLD:
                watchdog += 2 * event[1]
        header = (watchdog | self.in_stall << 32 | self.out_stall << 40 | self.drain << 48
                  | self.flags << 80)
        banner = "// generated by model/cases.py, do not edit"

        with open(os.path.join(folder, "in.hex"), "w") as handle:
            handle.write(banner + "\n")
            handle.write("%050x\n" % (OP_HEADER << 197 | header))
            for event in self.events:
                op = event[0]
                if op == OP_BEAT:
                    _, kind, first, last, data, counted = event
                    line = counted << 196 | last << 195 | first << 194 | kind << 192 | data
                else:
                    line = op << 197 | event[1]
                handle.write("%050x\n" % line)
            handle.write("%050x\n" % (OP_END << 197))

        with open(os.path.join(folder, "out.hex"), "w") as handle:
            handle.write(banner + "\n")
            for index, segment in enumerate(segments):
                for data, user, scale, first, last in segment:
                    line = first << 73 | last << 72 | scale << 68 | user << 64 | data
                    handle.write("%020x\n" % line)
                marker = OUT_END if index == len(segments) - 1 else OUT_RESET
                handle.write("%020x\n" % (marker << 76))

        beats = sum(1 for event in self.events if event[0] == OP_BEAT)
        outputs = sum(len(segment) for segment in segments)
        return beats, outputs, watchdog

    # Sanity figure

    def evm(self):
        """EVM in percent of the model's soft symbols and of an ideal MMSE receiver,
        for each repetition count, and the number of erased data symbols."""
        sigma2 = 2 * self.scene.sigma ** 2
        errors = {}
        erased = 0
        for block in self.model.blocks:
            key = (block["segment"], block["nb"], block["block"])
            repetitions = 1 << block["rep"]
            totals = errors.setdefault(repetitions, {"model": [0.0, 0.0], "ideal": [0.0, 0.0]})
            for data_symbol in range(model.DATA_SYMBOLS):
                received = self.scene.received.get((key, data_symbol), {})
                points = len(block["soft"][0][data_symbol])
                if len(received) < repetitions or any(len(r) < points for r in received.values()):
                    erased += 1
                    continue
                ideal = np.zeros((2, points), dtype=complex)
                for repetition in received.values():
                    estimate = np.zeros((2, points), dtype=complex)
                    for point, (y, response) in repetition.items():
                        vector = np.array([complex(*value) for value in y]) / 32768
                        gram = response.conj().T @ response + sigma2 * np.eye(2)
                        estimate[:, point] = np.linalg.solve(gram, response.conj().T @ vector)
                    ideal += np.fft.ifft(estimate, axis=1) * math.sqrt(points)
                for u in range(2):
                    sent = self.scene.symbols(key, u, data_symbol, points)
                    soft = np.array([complex(*value) for value in block["soft"][u][data_symbol]])
                    for name, value in (("model", soft), ("ideal", ideal[u])):
                        gain = np.vdot(sent, value) / np.vdot(sent, sent)
                        if abs(gain) == 0:
                            continue
                        totals[name][0] += np.sum(np.abs(value / gain - sent) ** 2)
                        totals[name][1] += np.sum(np.abs(sent) ** 2)
        result = {}
        for repetitions, totals in sorted(errors.items()):
            result[repetitions] = tuple(
                100.0 * math.sqrt(error / power) if power else float("nan")
                for error, power in (totals["model"], totals["ideal"]))
        return result, erased


# ---------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------

def allocation(nb, first, prbs, user0, user1, rep=0, weight=2, **more):
    beat = {"nb": nb, "first": first, "prbs": prbs, "user0": user0, "user1": user1,
            "rep": rep, "weight": weight}
    beat.update(more)
    return beat


def case_workload(arithmetic):
    case = Case("workload", 101, flags=FLAG_THROUGHPUT, arithmetic=arithmetic, filler=True)
    beats = [allocation(nb, 0, 6, 2 * nb, 2 * nb + 1, rep=0 if nb < 6 else 1, weight=nb % 4 + 1)
             for nb in range(8)]
    case.config(*beats)
    renewal = [allocation(nb, 0, 6, 2 * nb, 2 * nb + 1, weight=nb % 4 + 1) for nb in range(6)]
    case.subframe(packet_after=5, packet=renewal)
    case.subframe()
    return case


def case_latency(arithmetic):
    case = Case("latency", 102, flags=FLAG_LATENCY, arithmetic=arithmetic)
    case.config(allocation(0, 0, 6, 1, 2))

    # Lanes take subcarriers in turn, so cut symbols of 71 to 69 points shift
    # which banks each lane reads.
    lengths = {2 + d: 72 - d % 4 for d in range(12)}
    case.subframe(length=72, lengths=lengths, bursts=(4, 60, tuple(range(14))),
                  packet_after=13, packet=[allocation(0, 0, 6, 1, 2)])

    # Single-point symbols put every lane on bank 0 in turn, and the idle
    # cycles between them move the lanes' requests onto the same edges.
    gaps = {2 + d: 5 for d in range(12)}
    case.subframe(length=1, gaps=gaps)
    return case


def case_reset(arithmetic):
    case = Case("reset", 103, in_stall=20, out_stall=20, arithmetic=arithmetic)
    case.config(allocation(0, 1, 2, 3, 4), allocation(1, 4, 2, 5, 6, rep=1))
    renewal = [allocation(0, 1, 2, 3, 4), allocation(1, 4, 2, 5, 6, rep=1)]
    case.subframe(length=144, packet_after=6, packet=renewal)
    case.subframe(length=144, packet_after=6, packet=renewal)
    case.hold_output(2500)
    symbol = int(case.rng.integers(2, 12))
    beat = int(case.rng.integers(0, 144))
    case.subframe(length=144, reset_at=(symbol, beat))
    case.config(allocation(0, 1, 2, 3, 4), allocation(1, 4, 2, 5, 6, rep=1))
    case.subframe(length=144, packet_after=4, packet=[allocation(0, 1, 2, 3, 4)])
    case.subframe(length=144)
    return case


def case_config(arithmetic):
    case = Case("config", 104, in_stall=25, out_stall=25, arithmetic=arithmetic)
    case.reset()
    base = [allocation(0, 0, 1, 1, 2, rep=0, weight=1),
            allocation(1, 2, 2, 3, 4, rep=2, weight=2),
            allocation(2, 0, 2, 5, 6, rep=1, weight=3),
            allocation(3, 5, 1, 7, 8, rep=0, weight=0)]
    case.config(*base)
    moves = [
        [allocation(0, 0, 1, 1, 2, weight=1), allocation(1, 0, 1, 3, 4, rep=0, weight=5, noise=40),
         allocation(2, 0, 0, 0, 0)],
        [allocation(0, 0, 1, 1, 2, weight=4, noise=3), allocation(1, 4, 2, 9, 10, rep=3)],
        [allocation(1, 1, 3, 3, 4, rep=0, weight=6), allocation(0, 0, 1, 1, 2, weight=4)],
        [allocation(1, 3, 1, 11, 12, rep=1, weight=7), allocation(0, 0, 1, 1, 2, weight=4)],
        [],
        [],
    ]
    for subframe, packet in enumerate(moves):
        if packet:
            case.subframe(length=288, packet_after=3 + subframe, packet=packet)
        else:
            case.subframe(length=288)
    return case


def case_users(arithmetic):
    case = Case("users", 105, in_stall=20, out_stall=20, arithmetic=arithmetic)
    pairs = {0: (1, 2), 1: (3, 4), 2: (5, 6), 3: (7, 8)}
    weights = {0: 0, 1: 1, 2: 2, 3: 3}

    def packet():
        return [allocation(nb, 2, 1, pairs[nb][0], pairs[nb][1], weight=weights[nb])
                for nb in range(4)]

    case.config(*packet())
    for subframe in range(6):
        if subframe == 1:
            weights.update({0: 4, 1: 5, 2: 6, 3: 7})
        if subframe == 3:
            pairs[1] = (13, 14)
            pairs[2] = (5, 15)
        if subframe == 4:
            pairs[3] = (8, 7)
        case.subframe(length=288, packet_after=6, packet=packet())
    return case


def case_sizes(arithmetic):
    case = Case("sizes", 106, in_stall=15, out_stall=15, arithmetic=arithmetic, filler=True)
    beats = [allocation(0, 0, 6, 1, 2), allocation(2, 5, 1, 3, 4, weight=5),
             allocation(4, 1, 3, 5, 6, weight=0), allocation(6, 2, 4, 7, 8, weight=7),
             allocation(3, 3, 4, 9, 10), allocation(5, 0, 2, 9, 10, rep=6)]
    case.config(*beats)
    renewal = [allocation(0, 0, 6, 1, 2), allocation(2, 5, 1, 3, 4, weight=5),
               allocation(4, 1, 3, 5, 6, weight=0), allocation(6, 2, 4, 7, 8, weight=7),
               allocation(0, 4, 3, 1, 2)]
    case.subframe(packet_after=7, packet=renewal)
    case.subframe(packet_after=7, packet=[allocation(7, 0, 6, 11, 12), allocation(1, 3, 3, 13, 14)])
    case.subframe()
    return case


def case_repeat(arithmetic):
    case = Case("repeat", 107, sigma=0.02, in_stall=10, out_stall=10, arithmetic=arithmetic)
    case.config(allocation(0, 0, 1, 1, 2, rep=5, weight=3), allocation(1, 0, 1, 3, 4, rep=0))
    for subframe in range(33):
        if subframe < 3:
            case.subframe(length=84, packet_after=8, packet=[allocation(1, 0, 1, 3, 4, rep=0)])
        else:
            case.subframe(length=12)
    return case


def case_backpressure(arithmetic):
    case = Case("backpressure", 108, in_stall=5, out_stall=30, arithmetic=arithmetic)
    packet = [allocation(0, 0, 2, 1, 2), allocation(1, 3, 3, 3, 4, rep=1)]
    case.config(*packet)
    case.subframe(length=144, packet_after=9, packet=packet)
    case.hold_output(30000)
    for subframe in range(3):
        case.subframe(length=144, packet_after=9, packet=packet)
    case.subframe(length=144)
    return case


def case_cut(arithmetic):
    case = Case("cut", 109, in_stall=20, out_stall=20, arithmetic=arithmetic)
    packet = [allocation(0, 0, 2, 1, 2, rep=2), allocation(1, 1, 1, 3, 4)]
    case.config(*packet)
    renewal = [allocation(1, 1, 1, 3, 4)]
    case.subframe(length=144, lengths={5: 10, 9: 90}, packet_after=9, packet=renewal)
    case.subframe(length=144, stop=(8, 40))
    case.config(allocation(1, 1, 1, 3, 4))
    case.subframe(length=144, lengths={13: 1})
    case.config(allocation(1, 3, 6, 3, 4), allocation(2, 0, 6, 5, 6))
    case.subframe(length=144, packet_after=4,
                  packet=[allocation(0, 0, 2, 1, 2, rep=0), allocation(2, 0, 6, 5, 6)])
    case.subframe(length=216, packet_after=4, packet=[allocation(2, 0, 6, 5, 6)])

    # Narrowband 2 is owed a record of count 0 in data symbol 6, and its
    # bank still holds the previous block there.
    case.subframe(length=216, lengths={8: 100})

    # Narrowband 5 alone, in the upper half of the record search. Its second
    # repetition is cut inside its PRB in data symbol 4 and ends in a cut
    # subframe, so the skipped symbols must leave the exponent words of the
    # first repetition as they were.
    case.config(allocation(5, 0, 1, 9, 10, rep=1, weight=3))
    case.subframe(length=372)
    case.subframe(length=372, lengths={6: 365}, stop=(12, 200))
    case.subframe(length=12)
    return case


def case_resets(arithmetic):
    case = Case("resets", 110, in_stall=25, out_stall=25, arithmetic=arithmetic)
    packet = [allocation(0, 0, 2, 1, 2, rep=1, weight=1), allocation(1, 2, 1, 3, 4)]
    case.config(*packet)
    case.subframe(length=144, packet_after=5, packet=packet)
    case.subframe(length=144, packet_after=5, packet=packet)
    for _ in range(3):
        symbol = int(case.rng.integers(0, model.SYMBOLS))
        beat = int(case.rng.integers(0, 144))
        case.subframe(length=144, reset_at=(symbol, beat))
        case.config(*packet)
        case.subframe(length=144, packet_after=5, packet=packet)
    case.subframe(length=144, stop=(6, 30))
    case.subframe(length=144, packet_after=5, packet=packet)
    case.subframe(length=144)

    # First repetition after reset erased from data symbol 6 on
    case.reset()
    case.config(*packet)
    case.subframe(length=144, stop=(8, 5))
    case.subframe(length=144, packet_after=5, packet=packet)
    case.subframe(length=144)

    # Reset in the middle of a valid IDFT job. The idle stretch ahead of
    # symbol 6 empties the pipeline, so the job of the cut symbol starts
    # at a fixed distance from its last beat whatever the stalls.
    case.subframe(length=144, lengths={6: 24}, gaps={6: 600, 7: 340}, stop=(7, 0))
    case.reset()

    # Invalid jobs at once after the release
    # The start that closes the cut subframe sends the records of all its
    # data symbols, so the first job reaches the IDFT within about 20 cycles
    # of the release. Its block is read out as zeros, and a point that the
    # job fails to write shows the stale soft symbol of an earlier block.
    case.config(packet[1])
    case.subframe(length=144, stop=(0, 1))
    case.config(packet[1])
    case.subframe(length=144, packet_after=5, packet=packet[:1])

    # Reset in the middle of an invalid job of narrowband 0, with the last
    # block of narrowband 1 left in its bank
    case.subframe(length=144, stop=(0, 1))
    case.idle(1000)
    case.subframe(length=144, stop=(0, 1))
    case.idle(590)
    case.reset()

    case.config(packet[1])
    case.subframe(length=144, stop=(0, 1))
    case.config(packet[1])
    case.subframe(length=144, packet_after=5, packet=packet)
    case.subframe(length=144)
    return case


def case_extremes(arithmetic):
    case = Case("extremes", 111, in_stall=20, out_stall=20, arithmetic=arithmetic)
    case.scene.modes = {1: "strong", 2: "zero", 3: "collinear", 4: "orthogonal"}
    packet = [allocation(0, 1, 5, 1, 2, weight=2), allocation(1, 0, 2, 3, 4, weight=0),
              allocation(2, 3, 1, 5, 6, noise=0), allocation(3, 4, 2, 7, 8, weight=7, noise=0),
              allocation(4, 2, 2, 9, 10, weight=3)]
    case.config(*packet)
    case.subframe(length=360, packet_inside=(7, 100, packet))
    case.reserved(3)
    case.subframe(length=360)
    return case


def case_wrap(arithmetic):
    case = Case("wrap", 112, arithmetic=arithmetic)
    packet = [allocation(1, 0, 1, 3, 4)]

    # Sequence numbers 0 and 1 in buffers 0 and 1
    case.config(*packet)
    case.subframe(length=84, stop=(4, 0))

    # No allocation
    case.subframe(length=84, stop=(0, 1))

    # Data symbols 0 to 7 end before narrowband 1, and data symbol 8 wraps
    # the sequence number to 0. Both buffers are then free and still carry
    # the symbols of the first subframe. The idle stretch lets the IDFT
    # clear the 18 records of count 0, about 160 cycles each, so that the
    # record of data symbol 8 reaches the head of the queue before its
    # first result.
    case.config(*packet)
    lengths = {2 + d: 1 for d in range(8)}
    case.subframe(length=84, lengths=lengths, gaps={10: 2500})
    return case


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "reset": case_reset,
    "config": case_config,
    "users": case_users,
    "sizes": case_sizes,
    "repeat": case_repeat,
    "backpressure": case_backpressure,
    "cut": case_cut,
    "resets": case_resets,
    "extremes": case_extremes,
    "wrap": case_wrap,
}


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench's cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    for name in arguments.names or list(CASES):
        case = CASES[name](None)
        beats, outputs, watchdog = case.write(os.path.join(arguments.out, name))
        figures, erased = case.evm()
        sanity = "  ".join("R=%d EVM %.1f %% (ideal MMSE %.1f %%)" % (repetitions, got, ideal)
                           for repetitions, (got, ideal) in figures.items())
        print("%-13s %6d input beats %5d output beats %3d erased symbols  %s"
              % (name, beats, outputs, erased, sanity))


if __name__ == "__main__":
    main()
