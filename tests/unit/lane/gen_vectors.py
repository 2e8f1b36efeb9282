# ---------------------------------------------------------------------
# gen_vectors.py
# Vectors of the lane testbench from the lane model
# ---------------------------------------------------------------------

import argparse
import cmath
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import lane  # noqa: E402


def q15(value):
    return (lane.sat(int(round(value.real * 32768)), 16), lane.sat(int(round(value.imag * 32768)), 16))


def address(subcarrier, word):
    return (subcarrier % 8) * 512 + 7 * (subcarrier // 8) + word


def header(subcarrier, point, narrowband, sequence, invalid, noise):
    return subcarrier | (point << 10) | (narrowband << 17) | (sequence << 20) | (invalid << 25) | (noise << 26)


def rx_words(y):
    return [lane.pack_complex(y[0]) | (lane.pack_complex(y[1]) << 32),
            lane.pack_complex(y[2]) | (lane.pack_complex(y[3]) << 32)]


def ref_word(r):
    return lane.pack_complex(r[0]) | (lane.pack_complex(r[1]) << 32)


def main():
    parser = argparse.ArgumentParser(description="Write vectors of the lane testbench.")
    parser.add_argument("seed", type=int, nargs="?", default=1)
    parser.add_argument("count", type=int, nargs="?", default=8)
    parser.add_argument("folder", nargs="?", default=HERE)
    parser.add_argument("--subcarriers", help="comma-separated subcarriers in dealing order, in place of a draw")
    parser.add_argument("--rounds", type=int, default=2, help="subframes, each of two DMRS and two data symbols")
    arguments = parser.parse_intermixed_args()
    seed = arguments.seed
    folder = arguments.folder
    rng = random.Random(seed)

    # stale history, then the subframes
    count = arguments.count
    if arguments.subcarriers:
        subcarriers = [int(s) for s in arguments.subcarriers.split(",")]
        if len(subcarriers) != count or len(set(subcarriers)) != count or not all(0 <= s < 576 for s in subcarriers):
            parser.error(f"--subcarriers needs {count} distinct subcarriers from 0 to 575")
    else:
        subcarriers = rng.sample(range(576), count)
    memory = {}
    for s in subcarriers:
        for word in range(7):
            memory[address(s, word)] = rng.getrandbits(64)
    initial = dict(memory)
    channels = {s: [[rng.uniform(0.125, 0.5) * cmath.exp(2j * cmath.pi * rng.random()) for _ in range(2)]
                    for _ in range(4)] for s in subcarriers}
    weight = {s: rng.randrange(8) for s in subcarriers}
    beats = []
    results = []

    def deal(tag, words):
        for number, word in enumerate(words):
            fence = 1 if number == 0 and (not beats or beats[-1][3]) else 0
            beats.append([fence, tag | number, word, False])

    def end_symbol():
        beats[-1][3] = True

    for round_number in range(arguments.rounds):
        references = {}

        # symbol 3
        for s in subcarriers:
            r = [cmath.exp(2j * cmath.pi * rng.random()) * 0.999 for _ in range(2)]
            references[s] = r
            y = [q15(sum(channels[s][a][u] * r[u] for u in range(2)) * 0.5) for a in range(4)]
            rq = [q15(value) for value in r]
            held = lane.hold(lane.ls_terms(y, rq))
            for word, value in enumerate(lane.held_words(held)):
                memory[address(s, 4 + word)] = value
            deal(0b100 | (weight[s] << 5), [header(s, 0, 0, 0, 0, 0)] + rx_words(y) + [ref_word(rq)])
        end_symbol()

        # symbol 10, user 1 with the opposite cover
        for s in subcarriers:
            r = [references[s][0], -references[s][1]]
            y = [q15(sum(channels[s][a][u] * r[u] for u in range(2)) * 0.5
                     + complex(rng.gauss(0, 0.002), rng.gauss(0, 0.002))) for a in range(4)]
            rq = [q15(value) for value in r]
            held = lane.held_unpack([memory[address(s, 4 + word)] for word in range(3)])
            old = lane.history_unpack([memory[address(s, word)] for word in range(4)])
            restart = rng.random() < (0.5 if round_number == 0 else 0.2)
            new = lane.pair_fold(held, lane.ls_terms(y, rq), old, weight[s], restart)
            for word, value in enumerate(lane.history_words(new)):
                memory[address(s, word)] = value
            deal(0b1100 | (weight[s] << 5) | (restart << 4), [header(s, 0, 0, 0, 0, 0)] + rx_words(y) + [ref_word(rq)])
        end_symbol()

        # two data symbols
        for _ in range(2):
            for s in subcarriers:
                x = [complex(rng.choice([-0.5, 0.5]), rng.choice([-0.5, 0.5])) for _ in range(2)]
                y = [q15(sum(channels[s][a][u] * x[u] for u in range(2))
                         + complex(rng.gauss(0, 0.01), rng.gauss(0, 0.01))) for a in range(4)]
                point = rng.randrange(72)
                narrowband = rng.randrange(8)
                sequence = rng.randrange(32)
                invalid = int(rng.random() < 0.1)
                noise = rng.choice([0, 65535]) if rng.random() < 0.1 else rng.randrange(1, 200)
                h = lane.history_unpack([memory[address(s, word)] for word in range(4)])
                value = lane.result_word(lane.equalize(h, y, noise))
                tag = point | (invalid << 7) | (narrowband << 8) | (sequence << 11)
                results.append((tag, value))
                deal(0, [header(s, point, narrowband, sequence, invalid, noise)] + rx_words(y))
            end_symbol()

    title = f"// Generated by gen_vectors.py from the lane model, seed {seed}, {count} subcarriers"
    if arguments.subcarriers:
        plural = "" if arguments.rounds == 1 else "s"
        title += f" in the order {arguments.subcarriers}, {arguments.rounds} round{plural}"
    title += "\n"
    with open(os.path.join(folder, "lane_beats.hex"), "w") as out:
        out.write(title)
        for fence, tag, word, _ in beats:
            out.write(f"{fence:x} {tag:02x} {word:016x}\n")
    with open(os.path.join(folder, "lane_memory.hex"), "w") as out:
        out.write(title)
        for key in sorted(memory):
            out.write(f"{key:03x} {initial[key]:016x} {memory[key]:016x}\n")
    with open(os.path.join(folder, "lane_results.hex"), "w") as out:
        out.write(title)
        for tag, value in results:
            out.write(f"{tag:04x} {value:016x}\n")


if __name__ == "__main__":
    main()
