# ---------------------------------------------------------------------
# back_vectors.py
# Lane results, records and expected beats for the output side
# ---------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import combine
import idft

KIND_RESULT = 1
KIND_RECORD = 2


def pack_value(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def record_word(nb, seq, count, prbs, symbol, first, last, rep, users, invalid):
    return (nb | (seq << 3) | (count << 8) | (prbs << 15) | (symbol << 18) |
            (int(first) << 22) | (int(last) << 23) | (rep << 24) |
            (users[0] << 27) | (users[1] << 31) | (int(invalid) << 35))


def scenario(rng):
    """Blocks of several narrowbands, with erasures of every kind."""
    bands = [
        # nb, prbs, rep, users
        (0, 6, 1, (3, 9)),
        (2, 1, 0, (1, 2)),
        (5, 4, 2, (7, 12)),
        (7, 5, 1, (15, 0)),
    ]
    subframes = 4
    symbols = []
    seq = 0
    for subframe in range(subframes):
        for data_symbol in range(12):
            for nb, prbs, rep, users in bands:
                repeats = 1 << rep
                index = subframe % repeats
                fault = rng.random()
                symbols.append({
                    "nb": nb, "seq": seq, "prbs": prbs, "symbol": data_symbol,
                    "first": index == 0, "last": index == repeats - 1, "rep": rep,
                    "users": users,
                    "record_invalid": fault < 0.04,
                    "result_invalid": 0.04 <= fault < 0.08,
                    "short": 0.08 <= fault < 0.11,
                    "empty": 0.11 <= fault < 0.13,
                    "scale": rng.choice([8192, 8192, 4000, 20000]),
                })
            seq = (seq + 1) % 32
    return symbols


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lines = []
    beats = []
    banks = {nb: {} for nb in range(8)}
    for item in scenario(rng):
        size = 12 * item["prbs"]
        if item["empty"]:
            count = 0
        elif item["short"]:
            count = rng.randint(1, size - 1)
        else:
            count = size
        values = [[(rng.randint(-item["scale"], item["scale"]),
                    rng.randint(-item["scale"], item["scale"])) for _ in range(size)]
                  for _ in range(2)]
        bad_point = rng.randint(0, count - 1) if item["result_invalid"] and count else -1
        for point in range(count):
            lane = rng.randint(0, 3)
            tag = point | (int(point == bad_point) << 7) | (item["nb"] << 8) | (item["seq"] << 11)
            data = (pack_value(*values[1][point]) << 32) | pack_value(*values[0][point])
            lines.append((KIND_RESULT << 92) | (lane << 80) | (tag << 64) | data)
        invalid = item["record_invalid"] or bad_point >= 0 or count < size
        lines.append((KIND_RECORD << 92) | record_word(
            item["nb"], item["seq"], count, item["prbs"], item["symbol"], item["first"],
            item["last"], item["rep"], item["users"], item["record_invalid"]))

        bank = banks[item["nb"]]
        for user in range(2):
            if invalid:
                points, shift = [(0, 0)] * size, 0
            else:
                points, shift = idft.idft(values[user])
            combine.accumulate(bank, user, item["symbol"], item["first"], item["rep"],
                               invalid, points, shift)
        if item["last"] and item["symbol"] == 11:
            beats += combine.readout(bank, item["prbs"], item["users"])

    with open(os.path.join(args.out, "back_lines.hex"), "w") as handle:
        for word in lines:
            handle.write("%024x\n" % word)
    with open(os.path.join(args.out, "back_beats.hex"), "w") as handle:
        for data, user, scale, first, last in beats:
            word = data | (user << 64) | (scale << 68) | (int(first) << 72) | (int(last) << 73)
            handle.write("%019x\n" % word)
    print("+lines=%d +beats=%d" % (len(lines), len(beats)))


if __name__ == "__main__":
    main()
