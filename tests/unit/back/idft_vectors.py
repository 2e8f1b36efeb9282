# ---------------------------------------------------------------------
# idft_vectors.py
# Stimulus and expected points for the IDFT bench
# ---------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import idft

JOB_WORDS = 1 + 144 + 144


def record_word(prbs, invalid, symbol):
    return (prbs << 15) | (symbol << 18) | ((1 if invalid else 0) << 35) | ((12 * prbs) << 8)


def job_lines(prbs, invalid, rng, amplitude):
    size = 12 * prbs
    users = []
    for _ in range(2):
        if amplitude is None:
            users.append([(rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
                          for _ in range(size)])
        else:
            users.append([(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                          for _ in range(size)])
    words = [0] * 144
    for user in range(2):
        for point, (i, q) in enumerate(users[user]):
            words[72 * user + point] = ((q & 0xFFFF) << 16) | (i & 0xFFFF)
    expected = []
    for user in range(2):
        if invalid:
            stream = [(index, (0, 0)) for index, _ in idft.idft_stream(users[user])[0]]
            shift = 0
        else:
            stream, shift = idft.idft_stream(users[user])
        for index, (i, q) in stream:
            expected.append((user << 43) | (index << 36) | (shift << 32) |
                            ((q & 0xFFFF) << 16) | (i & 0xFFFF))
    expected += [0] * (144 - len(expected))
    return [record_word(prbs, invalid, rng.randint(0, 11))] + words + expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []
    for prbs in range(1, 7):
        for amplitude in (None, 8192, 1000, 30000):
            lines += job_lines(prbs, False, rng, amplitude)
        lines += job_lines(prbs, True, rng, 8192)
    with open(args.out, "w") as handle:
        for word in lines:
            handle.write("%016x\n" % word)
    print("%d jobs" % (len(lines) // JOB_WORDS))


if __name__ == "__main__":
    main()
