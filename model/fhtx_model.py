# ------------------------------------------------------------------
# fhtx_model.py : bit-exact reference model of fhtx
# ------------------------------------------------------------------

from collections import namedtuple

# ------------------------------------------------------------------
# Sizes and constants
# ------------------------------------------------------------------

LAYERS          = 4
ANTENNAS        = 8
BEAMS           = 8
SELECTED        = 4
GROUPS          = 69
RES_PER_PRB     = 12
PRBS_PER_GROUP  = 4
RES_PER_GROUP   = RES_PER_PRB * PRBS_PER_GROUP
RES_PER_SYMBOL  = 3276
BEATS_PER_PRB   = 16
TWIDDLE         = 23170
WEIGHT_MASK     = (1 << 96) - 1

OutputBeat = namedtuple("OutputBeat", "data last sym slot")


class UnwrittenWeightError(Exception):
    pass


# ------------------------------------------------------------------
# Number formats
# ------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    return max(bottom, min(top, value))


# ------------------------------------------------------------------
# Input beats
# ------------------------------------------------------------------

def unpack_layers(data):
    layers = []
    for layer in range(LAYERS):
        word = data >> (32 * layer)
        layers.append((signed(word, 16), signed(word >> 16, 16)))
    return layers


def unpack_weights(word):
    weights = []
    for layer in range(LAYERS):
        field = word >> (24 * layer)
        weights.append((signed(field, 12), signed(field >> 12, 12)))
    return weights


def config_fields(data):
    antenna = (data >> 96) & 0x7
    group = (data >> 99) & 0x7F
    return group, antenna, data & WEIGHT_MASK


def re_beat(layers):
    data = 0
    for layer, (x_i, x_q) in enumerate(layers):
        data |= (x_i & 0xFFFF) << (32 * layer)
        data |= (x_q & 0xFFFF) << (32 * layer + 16)
    return data


def config_beat(group, antenna, weights, reserved=0):
    data = reserved << 106 | group << 99 | antenna << 96
    for layer, (w_i, w_q) in enumerate(weights):
        data |= (w_i & 0xFFF) << (24 * layer)
        data |= (w_q & 0xFFF) << (24 * layer + 12)
    return data


# ------------------------------------------------------------------
# Precoding
# ------------------------------------------------------------------

def precode(layers, weights):
    # four layers of (I, Q) against eight antennas of four weights
    antennas = []
    for antenna_weights in weights:
        real = 0
        imag = 0
        for (x_i, x_q), (w_i, w_q) in zip(layers, antenna_weights):
            real += x_i * w_i - x_q * w_q
            imag += x_i * w_q + x_q * w_i
        antennas.append((sat(rne(real, 14), 13), sat(rne(imag, 14), 13)))
    return antennas


# ------------------------------------------------------------------
# Beam transform
# ------------------------------------------------------------------

def _add(u, v):
    return (u[0] + v[0], u[1] + v[1])


def _sub(u, v):
    return (u[0] - v[0], u[1] - v[1])


def _minus_j(u):
    return (u[1], -u[0])


def _twiddle(g):
    p, q = g
    return (rne((p + q) * TWIDDLE, 15), rne((q - p) * TWIDDLE, 15))


def dft8(y):
    # butterfly 1
    s = [_add(y[a], y[a + 4]) for a in range(4)]
    d = [_sub(y[a], y[a + 4]) for a in range(4)]

    # butterfly 2
    e0 = _add(s[0], s[2])
    e1 = _add(s[1], s[3])
    e2 = _sub(s[0], s[2])
    e3 = _sub(s[1], s[3])
    f0 = _add(d[0], _minus_j(d[2]))
    f1 = _sub(d[0], _minus_j(d[2]))
    g0 = _add(d[1], _minus_j(d[3]))
    g1 = _sub(d[1], _minus_j(d[3]))

    # twiddle
    h0 = _twiddle(g0)
    h1 = _twiddle(g1)

    # butterfly 3
    beams = [None] * BEAMS
    beams[0] = _add(e0, e1)
    beams[4] = _sub(e0, e1)
    beams[2] = _add(e2, _minus_j(e3))
    beams[6] = _sub(e2, _minus_j(e3))
    beams[1] = _add(f0, h0)
    beams[5] = _sub(f0, h0)
    beams[3] = _add(f1, _minus_j(h1))
    beams[7] = _sub(f1, _minus_j(h1))

    return [(sat(i, 16), sat(q, 16)) for i, q in beams]


# ------------------------------------------------------------------
# Block statistics, exponent and beam selection
# ------------------------------------------------------------------

def stats(samples):
    # one beam over the REs of a PRB
    power = sum(i * i + q * q for i, q in samples)
    values = [v for sample in samples for v in sample]
    assert power < (1 << 36)
    return power, max(values), min(values)


def exponent(hi, lo):
    for e in range(9):
        if rne(hi, e) <= 255 and rne(lo, e) >= -256:
            return e
    raise ValueError("beam extremes out of the 16-bit range")


def sort(powers, exponents):
    # entries hold power, beam and exponent, and None marks an invalid one
    entries = [None] * SELECTED
    for beam in range(BEAMS):
        candidate = (powers[beam], beam, exponents[beam])
        for place in range(SELECTED):
            entry = entries[place]
            if entry is None or entry[0] < candidate[0]:
                entries.insert(place, candidate)
                entries.pop()
                break
    return entries


# ------------------------------------------------------------------
# Output packing
# ------------------------------------------------------------------

def mantissa(value, e):
    return sat(rne(value, e), 9)


def pack(grid, ranked, first_of_symbol, first_of_slot):
    # grid holds 12 REs of 8 beams, ranked the sorter entries strongest first
    beats = []
    for rank, (_, beam, e) in enumerate(ranked):
        for n in range(4):
            data = 0
            for place in range(3):
                sample_i, sample_q = grid[3 * n + place][beam]
                data |= (mantissa(sample_i, e) & 0x1FF) << (18 * place)
                data |= (mantissa(sample_q, e) & 0x1FF) << (18 * place + 9)
            if n == 0:
                data |= e << 54
                data |= beam << 58
            index = 4 * rank + n
            beats.append(OutputBeat(
                data=data,
                last=int(index == BEATS_PER_PRB - 1),
                sym=int(index == 0 and first_of_symbol),
                slot=int(index == 0 and first_of_slot)))
    return beats


def process_prb(grid, first_of_symbol, first_of_slot):
    powers = []
    exponents = []
    for beam in range(BEAMS):
        power, hi, lo = stats([re_beams[beam] for re_beams in grid])
        powers.append(power)
        exponents.append(exponent(hi, lo))
    ranked = sort(powers, exponents)
    return pack(grid, ranked, first_of_symbol, first_of_slot)


# ------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------

class FhtxModel:
    """Model of fhtx that follows the order of beats, not their timing."""

    def __init__(self):
        self.banks = [[[None] * ANTENNAS for _ in range(GROUPS)]
                      for _ in range(2)]
        self.reset()

    def reset(self):
        # banks keep their contents
        self.active_bank = 0
        self.slot_marks_seen = 0
        self.re_index = 0
        self.symbol_is_slot = False
        self.grid = []

    @property
    def aligned(self):
        return self.slot_marks_seen >= 2

    def beat(self, data, cfg=0, sym=0, slot=0):
        """Accept one beat; return the output beats it completes (0 or 16)."""
        if cfg:
            self._configure(data)
            return []
        return self._resource_element(data, sym or slot, slot)

    def edge(self, data, cfg=0, sym=0, slot=0):
        """Take a beat at the first edge of a reset; it is dropped."""
        self.reset()
        return []

    def _configure(self, data):
        group, antenna, word = config_fields(data)
        if group < GROUPS:
            self.banks[1 - self.active_bank][group][antenna] = word

    def _resource_element(self, data, sym, slot):
        if slot:
            self.active_bank = 1 - self.active_bank
            self.slot_marks_seen = min(self.slot_marks_seen + 1, 2)
        if not self.aligned:
            return []

        if sym:
            self.re_index = 0
            self.symbol_is_slot = bool(slot)
            self.grid = []
        else:
            self.re_index += 1
        r = self.re_index
        if r >= RES_PER_SYMBOL:
            return []

        group = r // RES_PER_GROUP
        words = self.banks[self.active_bank][group]
        if any(word is None for word in words):
            raise UnwrittenWeightError(
                "group %d of bank %s read before it was written"
                % (group, "AB"[self.active_bank]))
        weights = [unpack_weights(word) for word in words]
        beams = dft8(precode(unpack_layers(data), weights))

        if r % RES_PER_PRB == 0:
            self.grid = []
        self.grid.append(beams)
        if r % RES_PER_PRB != RES_PER_PRB - 1:
            return []
        first_prb = r == RES_PER_PRB - 1
        return process_prb(self.grid, first_prb,
                           first_prb and self.symbol_is_slot)
