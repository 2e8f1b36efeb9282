# ---------------------------------------------------------------------
# gen_extremes.py
# Full-scale lane vectors from the lane model
# ---------------------------------------------------------------------

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import lane  # noqa: E402

FULL = (32767, -32768)


def address(subcarrier, word):
    return (subcarrier % 8) * 512 + 7 * (subcarrier // 8) + word


def header(subcarrier, point, narrowband, sequence, invalid, noise):
    return subcarrier | (point << 10) | (narrowband << 17) | (sequence << 20) | (invalid << 25) | (noise << 26)


def pair_word(first, second):
    return lane.pack_complex(first) | (lane.pack_complex(second) << 32)


def turn(value, quarter):
    """value times j^quarter, saturated to 16 bits."""
    i, q = value
    for _ in range(quarter):
        i, q = -q, i
    return (lane.sat(i, 16), lane.sat(q, 16))


def corner(rng):
    return (rng.choice(FULL), rng.choice(FULL))


def full_range(rng):
    return (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))


def main():
    parser = argparse.ArgumentParser(description="Write full-scale vectors of the lane testbench.")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--out", default=os.path.join(HERE, "..", "..", "cases", "lane_extremes"))
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # subcarriers of the DMRS pair, then of the data symbol alone
    subcarriers = rng.sample(range(576), 8 + 38)
    paired = subcarriers[:8]
    memory = {}
    for s in subcarriers:
        for word in range(7):
            memory[address(s, word)] = rng.getrandbits(64)
    initial = dict(memory)
    beats = []
    results = []

    def deal(tag, words, first_of_symbol):
        for number, word in enumerate(words):
            beats.append((1 if number == 0 and first_of_symbol else 0, tag | number, word))

    # symbol 3 at full scale
    for position, s in enumerate(paired):
        y = [corner(rng) for _ in range(4)]
        r = [corner(rng) for _ in range(2)]
        held = lane.hold(lane.ls_terms(y, r))
        for word, value in enumerate(lane.held_words(held)):
            memory[address(s, 4 + word)] = value
        words = [header(s, 0, 0, 0, 0, 0), pair_word(y[0], y[1]), pair_word(y[2], y[3]), pair_word(r[0], r[1])]
        deal(0b100, words, position == 0)

    # symbol 10 over a full-range history
    for position, s in enumerate(paired):
        y = [corner(rng) for _ in range(4)]
        r = [corner(rng) for _ in range(2)]
        weight = rng.randrange(8)
        restart = rng.randrange(2)
        held = lane.held_unpack([memory[address(s, 4 + w)] for w in range(3)])
        old = lane.history_unpack([memory[address(s, w)] for w in range(4)])
        new = lane.pair_fold(held, lane.ls_terms(y, r), old, weight, restart)
        for word, value in enumerate(lane.history_words(new)):
            memory[address(s, word)] = value
        words = [header(s, 0, 0, 0, 0, 0), pair_word(y[0], y[1]), pair_word(y[2], y[3]), pair_word(r[0], r[1])]
        deal(0b1100 | (weight << 5) | (restart << 4), words, position == 0)

    # Data subcarriers: user 1's channel is user 0's turned by a quarter
    # and the samples follow one of them, which drives every Gram and
    # matched-filter part to both of its limits.
    others = iter(subcarriers[8:])
    cases = []
    for quarter in range(4):
        for sample_quarter in range(4):
            cases.append(("aligned", next(others), quarter, sample_quarter, rng.randrange(2)))
    cases += [("random", next(others), 0, 0, 0) for _ in range(20)]
    cases += [("zero", next(others), 0, 0, 0) for _ in range(2)]
    cases += [("paired", s, 0, 0, 0) for s in paired]
    for position, (kind, s, quarter, sample_quarter, user) in enumerate(cases):
        if kind == "aligned":
            h0 = [corner(rng) for _ in range(4)]
            h = [[h0[a], turn(h0[a], quarter)] for a in range(4)]
            y = [turn(h[a][user], sample_quarter) for a in range(4)]
        elif kind == "zero":
            h = [[(0, 0), (0, 0)] for _ in range(4)]
            y = [full_range(rng) for _ in range(4)]
        else:
            if kind == "random":
                h = [[full_range(rng), full_range(rng)] for _ in range(4)]
            else:
                h = lane.history_unpack([memory[address(s, w)] for w in range(4)])
            y = [corner(rng) for _ in range(4)]
        if kind != "paired":
            for word, value in enumerate(lane.history_words(h)):
                memory[address(s, word)] = value
                initial[address(s, word)] = value
        noise = rng.choice([0, 0, 65535, rng.randrange(65536)])
        point = rng.randrange(72)
        narrowband = rng.randrange(8)
        sequence = rng.randrange(32)
        invalid = rng.randrange(2)
        value = lane.result_word(lane.equalize(h, y, noise))
        results.append((point | (invalid << 7) | (narrowband << 8) | (sequence << 11), value))
        words = [header(s, point, narrowband, sequence, invalid, noise), pair_word(y[0], y[1]), pair_word(y[2], y[3])]
        deal(0, words, position == 0)

    os.makedirs(arguments.out, exist_ok=True)
    title = f"// Generated by gen_extremes.py from the lane model, seed {arguments.seed}\n"
    with open(os.path.join(arguments.out, "lane_beats.hex"), "w") as out:
        out.write(title)
        for fence, tag, word in beats:
            out.write(f"{fence:x} {tag:02x} {word:016x}\n")
    with open(os.path.join(arguments.out, "lane_memory.hex"), "w") as out:
        out.write(title)
        for key in sorted(memory):
            out.write(f"{key:03x} {initial[key]:016x} {memory[key]:016x}\n")
    with open(os.path.join(arguments.out, "lane_results.hex"), "w") as out:
        out.write(title)
        for tag, value in results:
            out.write(f"{tag:04x} {value:016x}\n")


if __name__ == "__main__":
    main()
