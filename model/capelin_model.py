# ---------------------------------------------------------------------
# capelin_model.py
# End-to-end reference model of the receiver
# ---------------------------------------------------------------------

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

# ---------------------------------------------------------------------
# Stream constants
# ---------------------------------------------------------------------

KIND_DATA = 0
KIND_DMRS = 1
KIND_CONFIG = 2

NARROWBANDS = 8
SUBCARRIERS = 576
SYMBOLS = 14
DATA_SYMBOLS = 12
PRB_LIMIT = 6
REP_CODE_LIMIT = 5


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_complex(word, low):
    return (signed(field(word, low, 16), 16), signed(field(word, low + 16, 16), 16))


def pack_complex(value, width=16):
    mask = (1 << width) - 1
    return (value[0] & mask) | ((value[1] & mask) << width)


# ---------------------------------------------------------------------
# Configuration packet beat
# ---------------------------------------------------------------------

def config_word(nb, first, prbs, user0, user1, rep, weight, noise):
    return (nb | first << 3 | prbs << 6 | user0 << 9 | user1 << 13
            | rep << 17 | weight << 20 | (noise & 0xFFFF) << 32)


def parse_config(word):
    return {
        "nb": field(word, 0, 3),
        "first": field(word, 3, 3),
        "prbs": field(word, 6, 3),
        "user0": field(word, 9, 4),
        "user1": field(word, 13, 4),
        "rep": field(word, 17, 3),
        "weight": field(word, 20, 3),
        "noise": field(word, 32, 16),
    }


def config_accepted(packet):
    return packet["first"] + packet["prbs"] <= PRB_LIMIT and packet["rep"] <= REP_CODE_LIMIT


# ---------------------------------------------------------------------
# Arithmetic of the lane, IDFT and combiner
# ---------------------------------------------------------------------

class Arithmetic:
    """Binds the bit-exact models of the lane, the IDFT and the combiner."""

    def __init__(self):
        import lane
        import idft
        import combine
        self.lane = lane
        self.idft_model = idft
        self.combine_model = combine

    def ls_terms(self, y, r):
        return self.lane.ls_terms(y, r)

    def hold(self, z):
        return self.lane.hold(z)

    def pair_fold(self, held, z10, h, k, restart):
        return self.lane.pair_fold(held, z10, h, k, restart)

    def equalize(self, h, y, noise):
        return self.lane.equalize(h, y, noise)

    def idft(self, points):
        return self.idft_model.idft(points)

    def accumulate(self, bank, user, symbol, first, rep, invalid, points, exponent):
        return self.combine_model.accumulate(bank, user, symbol, first, rep, invalid, points,
                                             exponent)

    def readout(self, bank, prbs, users):
        return self.combine_model.readout(bank, prbs, users)

    def unpack_soft(self, word):
        return self.combine_model.unpack(word)


# ---------------------------------------------------------------------
# Narrowband state
# ---------------------------------------------------------------------

class Narrowband:
    def __init__(self, index):
        self.index = index
        self.allocation = None
        self.pending = None
        self.noise = 0
        self.weight = 0
        self.pending_level = None
        self.rep_index = 0
        self.block_number = -1
        self.restart = False
        self.have_pair = False

    def repetitions(self):
        return 1 << self.allocation["rep"]


def same_block_parameters(old, new):
    keys = ("first", "prbs", "user0", "user1")
    return all(old[key] == new[key] for key in keys)


# ---------------------------------------------------------------------
# Receiver
# ---------------------------------------------------------------------

class Receiver:
    """Takes the input beat stream and yields the output beat stream."""

    def __init__(self, arithmetic=None):
        self.arithmetic = arithmetic if arithmetic is not None else Arithmetic()
        self.history = [None] * SUBCARRIERS
        self.held = [None] * SUBCARRIERS
        self.banks = [{} for _ in range(NARROWBANDS)]
        self.lane_results = []
        self.outputs = []
        self.blocks = []
        self.segments = []
        self._clear()

    # -----------------------------------------------------------------
    # Reset
    # -----------------------------------------------------------------

    def reset(self):
        """Reset alone: SRAM contents stay, every other state is cleared."""
        self.segments.append(self.outputs)
        self.outputs = []
        self._clear()

    def _clear(self):
        self.synced = False
        self.in_subframe = False
        self.symbol = 0
        self.beat_index = 0
        self.sequence = 0
        self.narrowbands = [Narrowband(nb) for nb in range(NARROWBANDS)]
        self.frame = None

    # -----------------------------------------------------------------
    # Input beats
    # -----------------------------------------------------------------

    def beat(self, kind, first, last, data):
        if not self.synced:
            if not first:
                return "dropped"
            self.synced = True

        if kind == KIND_CONFIG:
            self._config_beat(data)
            return "config"

        if kind not in (KIND_DATA, KIND_DMRS):
            return "reserved"

        if first:
            self._start_subframe()
        elif not self.in_subframe:
            return "dropped"

        return self._sample_beat(kind, last, data)

    def _config_beat(self, data):
        packet = parse_config(data)
        if not config_accepted(packet):
            return
        narrowband = self.narrowbands[packet["nb"]]
        narrowband.pending = packet
        narrowband.pending_level = (packet["noise"], packet["weight"])

    # -----------------------------------------------------------------
    # Subframe start and block boundaries
    # -----------------------------------------------------------------

    def _start_subframe(self):
        if self.in_subframe:
            self._finish_cut_subframe()
        self.in_subframe = True
        self.symbol = 0
        self.beat_index = 0

        frame = []
        for narrowband in self.narrowbands:
            self._advance(narrowband)
            frame.append(self._snapshot(narrowband))
        self.frame = frame

    def _advance(self, narrowband):
        if narrowband.pending_level is not None:
            narrowband.noise, narrowband.weight = narrowband.pending_level
            narrowband.pending_level = None

        boundary = narrowband.allocation is None
        if not boundary:
            if narrowband.rep_index + 1 >= narrowband.repetitions():
                boundary = True
            else:
                narrowband.rep_index += 1
        if not boundary:
            return

        old = narrowband.allocation
        new = narrowband.pending
        narrowband.pending = None
        if new is not None and new["prbs"] == 0:
            new = None
        narrowband.allocation = new
        narrowband.rep_index = 0
        if new is None:
            return
        narrowband.block_number += 1
        if old is None or not same_block_parameters(old, new):
            narrowband.restart = True
            narrowband.have_pair = False

    def _snapshot(self, narrowband):
        if narrowband.allocation is None:
            return None
        allocation = dict(narrowband.allocation)
        repetitions = narrowband.repetitions()
        return {
            "allocation": allocation,
            "points": 12 * allocation["prbs"],
            "rep_index": narrowband.rep_index,
            "first_rep": narrowband.rep_index == 0,
            "last_rep": narrowband.rep_index == repetitions - 1,
            "block": narrowband.block_number,
            "noise": narrowband.noise,
            "weight": narrowband.weight,
            "restart": narrowband.restart,
            "dealt": 0,
            "recorded": False,
            "results": {},
            "symbol3_done": False,
        }

    def preview(self):
        """Allocation of every narrowband at the next subframe start."""
        narrowbands = copy.deepcopy(self.narrowbands)
        frame = []
        for narrowband in narrowbands:
            self._advance(narrowband)
            frame.append(self._snapshot(narrowband))
        return frame

    # -----------------------------------------------------------------
    # Sample beats
    # -----------------------------------------------------------------

    def _sample_beat(self, kind, last, data):
        s = self.beat_index
        status = "dropped"
        if s < SUBCARRIERS:
            nb = s // 72
            prb = (s % 72) // 12
            entry = self.frame[nb]
            if entry is not None and self._allocated(entry, prb):
                status = self._deal(entry, s, data)
            self.beat_index += 1
        if last:
            self._end_symbol()
        return status

    @staticmethod
    def _allocated(entry, prb):
        allocation = entry["allocation"]
        return allocation["first"] <= prb < allocation["first"] + allocation["prbs"]

    def _deal(self, entry, s, data):
        y = [unpack_complex(data, 32 * a) for a in range(4)]
        r = [unpack_complex(data, 128 + 32 * u) for u in range(2)]
        arithmetic = self.arithmetic
        nb = s // 72
        narrowband = self.narrowbands[nb]
        point = s - 72 * nb - 12 * entry["allocation"]["first"]
        last_point = point == entry["points"] - 1

        # Symbol 3 holds its terms
        if self.symbol == 0:
            self.held[s] = arithmetic.hold(arithmetic.ls_terms(y, r))
            if last_point:
                entry["symbol3_done"] = True
            return "dmrs"

        # Symbol 10 is dealt only after a complete symbol 3
        if self.symbol == 1:
            if not entry["symbol3_done"]:
                return "dropped"
            z10 = arithmetic.ls_terms(y, r)
            history = self.history[s]
            restart = narrowband.restart
            if history is None and not restart:
                self.history[s] = None
            else:
                self.history[s] = arithmetic.pair_fold(self.held[s], z10, history, entry["weight"],
                                                       restart)
            if last_point:
                narrowband.have_pair = True
                narrowband.restart = False
            return "dmrs"

        # Data symbols
        invalid = not self.narrowbands[nb].have_pair
        history = self.history[s]
        if history is None:
            if not invalid:
                raise ValueError("valid result from unwritten history at subcarrier %d" % s)
            history = [[(0, 0), (0, 0)] for _ in range(4)]
        result = arithmetic.equalize(history, y, entry["noise"])
        entry["results"][point] = (result, invalid)
        self.lane_results.append((self.sequence, nb, point, invalid, result))
        entry["dealt"] += 1
        if entry["dealt"] == entry["points"]:
            self._record(nb, entry)
        return "data"

    # -----------------------------------------------------------------
    # Symbol and subframe ends
    # -----------------------------------------------------------------

    def _end_symbol(self):
        if not self.in_subframe:
            return
        if self.symbol >= 2:
            for nb, entry in enumerate(self.frame):
                if entry is not None and not entry["recorded"]:
                    self._record(nb, entry)
            self.sequence = (self.sequence + 1) % 32
        self.symbol += 1
        self.beat_index = 0
        if self.symbol >= 2:
            self._open_data_symbol()
        if self.symbol >= SYMBOLS:
            self.in_subframe = False

    def _open_data_symbol(self):
        for entry in self.frame:
            if entry is not None:
                entry["dealt"] = 0
                entry["recorded"] = False
                entry["results"] = {}

    def _finish_cut_subframe(self):
        if self.symbol < 2:
            self.symbol = 2
            self._open_data_symbol()
        while self.symbol < SYMBOLS:
            for nb, entry in enumerate(self.frame):
                if entry is not None and not entry["recorded"]:
                    self._record(nb, entry)
            self.sequence = (self.sequence + 1) % 32
            self.symbol += 1
            self._open_data_symbol()
        self.in_subframe = False

    # -----------------------------------------------------------------
    # Collector, IDFT and combiner
    # -----------------------------------------------------------------

    def _record(self, nb, entry):
        entry["recorded"] = True
        data_symbol = self.symbol - 2
        allocation = entry["allocation"]
        points = entry["points"]
        invalid = entry["dealt"] < points or not self.narrowbands[nb].have_pair
        users = [[(0, 0)] * points for _ in range(2)]
        for point, (result, flagged) in entry["results"].items():
            invalid = invalid or flagged
            users[0][point] = result[0]
            users[1][point] = result[1]

        bank = self.banks[nb]
        for user in range(2):
            if invalid:
                transformed, exponent = [(0, 0)] * points, 0
            else:
                transformed, exponent = self.arithmetic.idft(users[user])
            self.arithmetic.accumulate(bank, user, data_symbol, entry["first_rep"],
                                       allocation["rep"], invalid, transformed, exponent)

        if entry["last_rep"] and data_symbol == DATA_SYMBOLS - 1:
            self._read_out(nb, entry)

    def _read_out(self, nb, entry):
        allocation = entry["allocation"]
        numbers = (allocation["user0"], allocation["user1"])
        beats = self.arithmetic.readout(self.banks[nb], allocation["prbs"], numbers)
        self.outputs.extend((data, user, scale, int(first), int(last))
                            for data, user, scale, first, last in beats)

        # Soft symbols of the block for the sanity figure
        words = 3 * allocation["prbs"]
        block = {"segment": len(self.segments), "nb": nb, "block": entry["block"],
                 "rep": allocation["rep"], "users": list(numbers), "scales": [], "soft": []}
        for user in range(2):
            part = beats[user * DATA_SYMBOLS * words:(user + 1) * DATA_SYMBOLS * words]
            symbols = []
            scales = []
            for data_symbol in range(DATA_SYMBOLS):
                soft = []
                for beat in part[data_symbol * words:(data_symbol + 1) * words]:
                    soft.extend(self.arithmetic.unpack_soft(beat[0]))
                symbols.append(soft)
                scales.append(part[data_symbol * words][2])
            block["soft"].append(symbols)
            block["scales"].append(scales)
        self.blocks.append(block)

    # -----------------------------------------------------------------
    # Results
    # -----------------------------------------------------------------

    def finish(self):
        """Expected output stream, one list for each stretch between resets."""
        return self.segments + [self.outputs]
