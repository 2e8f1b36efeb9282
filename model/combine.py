# ---------------------------------------------------------------------
# combine.py
# Bit-exact model of repetition combining and readout
# ---------------------------------------------------------------------

SYMBOLS = 12
USER_WORDS = 216
SYMBOL_WORDS = 18
EXPONENT_BASE = 432
GAIN_SHIFT = 7


# ---------------------------------------------------------------------
# Soft symbol arithmetic
# ---------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def align(value, shift):
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def contribution(value, shift, rep):
    return saturate(align(value, shift), 8 - rep)


def pack(soft):
    word = 0
    for lane, (i, q) in enumerate(soft):
        word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * lane)
    return word


def unpack(word):
    soft = []
    for lane in range(4):
        i = (word >> (16 * lane)) & 0xFF
        q = (word >> (16 * lane + 8)) & 0xFF
        soft.append((i - 256 if i & 0x80 else i, q - 256 if q & 0x80 else q))
    return soft


def exponent_address(user, symbol):
    return EXPONENT_BASE + SYMBOLS * user + symbol


def data_address(user, symbol, word):
    return USER_WORDS * user + SYMBOL_WORDS * symbol + word


# ---------------------------------------------------------------------
# Accumulation of one user's data symbol
# ---------------------------------------------------------------------

def accumulate(bank, user, symbol, first, rep, invalid, points, exp):
    """Add one user's N time-domain points (time order) into a bank.

    bank maps word address to a 64-bit word, points are (I, Q) pairs and
    exp is the transform's block exponent.  Returns the mode used.
    """
    size = len(points)
    stored = bank.get(exponent_address(user, symbol), 0)
    stored_set = (stored >> 4) & 1
    stored_exp = stored & 0xF

    if first:
        mode = "zero" if invalid else "write"
    elif invalid:
        mode = "skip"
    elif stored_set:
        mode = "add"
    else:
        mode = "write"

    if mode == "skip":
        return mode

    if mode == "zero":
        bank[exponent_address(user, symbol)] = 0
    elif mode == "write":
        bank[exponent_address(user, symbol)] = 0x10 | exp
        shift = GAIN_SHIFT + rep
    else:
        shift = GAIN_SHIFT + rep + exp - stored_exp

    for word in range(size // 4):
        address = data_address(user, symbol, word)
        old = unpack(bank.get(address, 0))
        new = []
        for lane in range(4):
            if mode == "zero":
                new.append((0, 0))
                continue
            i, q = points[4 * word + lane]
            c_i = contribution(i, shift, rep)
            c_q = contribution(q, shift, rep)
            if mode == "add":
                c_i = saturate(old[lane][0] + c_i, 8)
                c_q = saturate(old[lane][1] + c_q, 8)
            new.append((c_i, c_q))
        bank[address] = pack(new)
    return mode


# ---------------------------------------------------------------------
# Readout of a finished block
# ---------------------------------------------------------------------

def readout(bank, prbs, user_numbers):
    """Beats (data, user, scale, first, last) of a block in port order."""
    words = 3 * prbs
    beats = []
    for user in range(2):
        for symbol in range(SYMBOLS):
            stored = bank.get(exponent_address(user, symbol), 0)
            scale = stored & 0xF if (stored >> 4) & 1 else 0
            for word in range(words):
                first = symbol == 0 and word == 0
                last = symbol == SYMBOLS - 1 and word == words - 1
                data = bank.get(data_address(user, symbol, word), 0)
                beats.append((data, user_numbers[user], scale, first, last))
    return beats
