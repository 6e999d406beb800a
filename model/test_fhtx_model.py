# ------------------------------------------------------------------
# test_fhtx_model.py : unit tests of the fhtx reference model
# ------------------------------------------------------------------

import cmath
import copy
import io
import math
import random
import unittest
from unittest import mock

import fhtx_model as fm

# ------------------------------------------------------------------
# Beat builders
# ------------------------------------------------------------------


def weight_word(weights):
    word = 0
    for layer, (w_i, w_q) in enumerate(weights):
        word |= (w_i & 0xFFF) << (24 * layer)
        word |= (w_q & 0xFFF) << (24 * layer + 12)
    return word


def config_data(group, antenna, weights, reserved=0):
    return weight_word(weights) | antenna << 96 | group << 99 | reserved << 106


def re_data(layers):
    data = 0
    for layer, (x_i, x_q) in enumerate(layers):
        data |= (x_i & 0xFFFF) << (32 * layer)
        data |= (x_q & 0xFFFF) << (32 * layer + 16)
    return data


def full_config(model, weights_of):
    # weights_of(group, antenna) gives four (I, Q)
    for group in range(fm.GROUPS):
        for antenna in range(fm.ANTENNAS):
            model.beat(config_data(group, antenna, weights_of(group, antenna)),
                       cfg=1)


def uniform(weights):
    return lambda group, antenna: weights


def probe_weights(antenna):
    # layer 0 on every antenna at 0.5, layer 1 on antenna 0 only
    half = (1024, 0)
    return [half, half if antenna == 0 else (0, 0), (0, 0), (0, 0)]


def aligned_model(weights_of, discard_res=0):
    model = fm.FhtxModel()
    model.beat(0, slot=1)
    for _ in range(discard_res):
        model.beat(re_data([(1000, -1000)] * 4))
    full_config(model, weights_of)
    return model


def feed_symbol(model, count, layers_of, slot=0):
    beats = []
    for r in range(count):
        beats += model.beat(re_data(layers_of(r)), sym=int(r == 0),
                            slot=int(r == 0 and slot))
    return beats


def beat_beam(beat):
    return (beat.data >> 58) & 0x7


def beat_exponent(beat):
    return (beat.data >> 54) & 0xF


def field9(data, place):
    return fm.signed(data >> (9 * place), 9)


# ------------------------------------------------------------------
# Rounding and saturation
# ------------------------------------------------------------------


class TestRounding(unittest.TestCase):

    def test_ties_go_to_even(self):
        cases = [(5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
                 (1, 1, 0), (3, 1, 2), (-1, 1, 0), (-3, 1, -2),
                 (40, 4, 2), (56, 4, 4), (-40, 4, -2), (-56, 4, -4),
                 (1 << 13, 14, 0), (3 << 13, 14, 2), (-(3 << 13), 14, -2)]
        for value, shift, expected in cases:
            with self.subTest(value=value, shift=shift):
                self.assertEqual(fm.rne(value, shift), expected)

    def test_non_ties_go_to_nearest(self):
        cases = [(9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3),
                 (17, 3, 2), (-17, 3, -2), (23, 3, 3), (-23, 3, -3)]
        for value, shift, expected in cases:
            with self.subTest(value=value, shift=shift):
                self.assertEqual(fm.rne(value, shift), expected)

    def test_shift_zero_is_identity(self):
        for value in (-32768, -1, 0, 1, 32767):
            self.assertEqual(fm.rne(value, 0), value)

    def test_against_half_even_float_rounding(self):
        # Python's round() of an exact float is half to even
        for shift in range(1, 9):
            for value in range(-3000, 3001):
                self.assertEqual(fm.rne(value, shift),
                                 round(value / 2 ** shift),
                                 (value, shift))


class TestSaturation(unittest.TestCase):

    def test_sat_bounds(self):
        for bits in (9, 13, 16):
            top = (1 << (bits - 1)) - 1
            self.assertEqual(fm.sat(top, bits), top)
            self.assertEqual(fm.sat(top + 1, bits), top)
            self.assertEqual(fm.sat(-top - 1, bits), -top - 1)
            self.assertEqual(fm.sat(-top - 2, bits), -top - 1)

    def test_antenna_sample_saturates_at_both_ends(self):
        half = [[(1024, 0), (1024, 0), (0, 0), (0, 0)]] * fm.ANTENNAS
        cases = [(32760, 32760, 4095), (32767, 32767, 4095),
                 (-32768, -32768, -4096), (-32768, -32767, -4096)]
        for x0, x1, expected in cases:
            y = fm.precode([(x0, x0), (x1, x1), (0, 0), (0, 0)], half)
            self.assertEqual(y[0], (expected, expected), (x0, x1))

        full = [[(2047, 0)] * 4] * fm.ANTENNAS
        y = fm.precode([(-32768, 32767)] * 4, full)
        self.assertEqual(y[3], (-4096, 4095))
        full = [[(-2048, -2048)] * 4] * fm.ANTENNAS
        y = fm.precode([(-32768, 32767)] * 4, full)
        self.assertEqual(y[5], (4095, 0))

    def test_antenna_sample_edge_is_not_clipped(self):
        weights = [[(1024, 0), (1024, 0), (0, 0), (0, 0)]] * fm.ANTENNAS
        y = fm.precode([(32767, -32768), (32753, -32768), (0, 0), (0, 0)],
                       weights)
        self.assertEqual(y[0], (4095, -4096))

    def test_beam_saturates_at_both_ends(self):
        pattern = []
        for a in range(fm.ANTENNAS):
            angle = 2 * math.pi * a / 8
            pattern.append((4095 if math.cos(angle) >= 0 else -4096,
                            4095 if math.sin(angle) >= 0 else -4096))
        self.assertEqual(fm.dft8(pattern)[1][0], 32767)
        negated = [(-i - 1, -q - 1) for i, q in pattern]
        self.assertEqual(fm.dft8(negated)[1][0], -32768)

    def test_beam_full_scale_without_saturation(self):
        self.assertEqual(fm.dft8([(-4096, 4095)] * 8)[0], (-32768, 32760))

    def test_mantissa_never_needs_saturation(self):
        for value in range(-32768, 32768, 7):
            e = fm.exponent(value, value)
            self.assertTrue(-256 <= fm.rne(value, e) <= 255, value)
        self.assertEqual(fm.mantissa(32767, 8), 128)
        self.assertEqual(fm.mantissa(-32768, 7), -256)

    def test_power_fits_36_bits(self):
        power, hi, lo = fm.stats([(-32768, -32768)] * 12)
        self.assertEqual(power, 24 * 2 ** 30)
        self.assertLess(power, 2 ** 36)
        self.assertEqual((hi, lo), (-32768, -32768))


# ------------------------------------------------------------------
# Exponent
# ------------------------------------------------------------------


def exponent_by_rule(hi, lo):
    for e in range(9):
        if round(hi / 2 ** e) <= 255 and round(lo / 2 ** e) >= -256:
            return e
    return None


class TestExponent(unittest.TestCase):

    def test_bounds(self):
        self.assertEqual(fm.exponent(0, 0), 0)
        self.assertEqual(fm.exponent(255, -256), 0)
        self.assertEqual(fm.exponent(32767, -32768), 8)
        self.assertEqual(fm.exponent(32767, 0), 8)
        self.assertEqual(fm.exponent(0, -32768), 7)

    def test_high_rounding_carries(self):
        cases = [(255, 0), (256, 1), (510, 1), (511, 2), (512, 2),
                 (1021, 2), (1022, 3), (1023, 3), (1024, 3),
                 (2043, 3), (2044, 4), (2047, 4), (4087, 4), (4088, 5),
                 (4095, 5), (8175, 5), (8176, 6), (8191, 6),
                 (16351, 6), (16352, 7), (16383, 7), (32703, 7),
                 (32704, 8), (32767, 8)]
        for hi, expected in cases:
            with self.subTest(hi=hi):
                self.assertEqual(fm.exponent(hi, 0), expected)

    def test_low_rounding_carries(self):
        cases = [(-256, 0), (-257, 1), (-512, 1), (-513, 1), (-514, 2),
                 (-1026, 2), (-1027, 3), (-2052, 3), (-2053, 4),
                 (-4104, 4), (-4105, 5), (-8208, 5), (-8209, 6),
                 (-16416, 6), (-16417, 7), (-32768, 7)]
        for lo, expected in cases:
            with self.subTest(lo=lo):
                self.assertEqual(fm.exponent(0, lo), expected)

    def test_whole_range_against_rule(self):
        for value in range(-32768, 32768):
            self.assertEqual(fm.exponent(max(value, 0), min(value, 0)),
                             exponent_by_rule(max(value, 0), min(value, 0)),
                             value)

    def test_negative_high_and_positive_low(self):
        self.assertEqual(fm.exponent(-300, -600), 2)
        self.assertEqual(fm.exponent(600, 300), 2)


# ------------------------------------------------------------------
# Precoding and beam transform
# ------------------------------------------------------------------


class TestPrecode(unittest.TestCase):

    def test_field_layout(self):
        layers = [(1, -1), (-32768, 32767), (300, -7), (0, 12345)]
        self.assertEqual(fm.unpack_layers(re_data(layers)), layers)
        weights = [(2047, -2048), (-1, 1), (0, 5), (-700, 700)]
        self.assertEqual(fm.unpack_weights(weight_word(weights)), weights)
        data = config_data(68, 7, weights, reserved=0x3FFFFF)
        group, antenna, word = fm.config_fields(data)
        self.assertEqual((group, antenna), (68, 7))
        self.assertEqual(word, weight_word(weights))

    def test_single_product(self):
        weights = [[(1024, 0), (0, 0), (0, 0), (0, 0)]] * 8
        y = fm.precode([(1000, -1000), (0, 0), (0, 0), (0, 0)], weights)
        self.assertEqual(y[0], (62, -62))
        y = fm.precode([(1000, 0), (0, 0), (0, 0), (0, 0)],
                       [[(0, 1024), (0, 0), (0, 0), (0, 0)]] * 8)
        self.assertEqual(y[0], (0, 62))

    def test_against_float(self):
        rng = random.Random(3)
        for _ in range(300):
            layers = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000))
                      for _ in range(4)]
            weights = [[(rng.randint(-800, 800), rng.randint(-800, 800))
                        for _ in range(4)] for _ in range(8)]
            y = fm.precode(layers, weights)
            for a in range(8):
                exact = sum(complex(*x) * complex(*w)
                            for x, w in zip(layers, weights[a])) / 2 ** 14
                self.assertLessEqual(abs(y[a][0] - exact.real), 0.5)
                self.assertLessEqual(abs(y[a][1] - exact.imag), 0.5)

    def test_boresight_precoder_gives_only_beam_zero(self):
        rng = random.Random(5)
        for _ in range(200):
            word = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                    for _ in range(4)]
            layers = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                      for _ in range(4)]
            beams = fm.dft8(fm.precode(layers, [word] * 8))
            for k in range(1, 8):
                self.assertEqual(beams[k], (0, 0))


class TestDft(unittest.TestCase):

    def test_against_float(self):
        # one rounding of at most 0.5 plus the error of C times |p + q|
        rng = random.Random(7)
        for _ in range(1000):
            y = [(rng.randint(-4096, 4095), rng.randint(-4096, 4095))
                 for _ in range(8)]
            beams = fm.dft8(y)
            for k in range(8):
                exact = sum(complex(*y[a]) * cmath.exp(-2j * cmath.pi * a * k / 8)
                            for a in range(8))
                if max(abs(exact.real), abs(exact.imag)) > 32767:
                    continue
                self.assertLessEqual(abs(beams[k][0] - exact.real), 1.0)
                self.assertLessEqual(abs(beams[k][1] - exact.imag), 1.0)

    def test_impulse_fills_every_beam(self):
        y = [(123, -45)] + [(0, 0)] * 7
        self.assertEqual(fm.dft8(y), [(123, -45)] * 8)

    def test_steering_vector_lands_in_its_beam(self):
        for k in range(8):
            y = []
            for a in range(8):
                phase = cmath.exp(2j * cmath.pi * a * k / 8)
                y.append((round(3000 * phase.real), round(3000 * phase.imag)))
            beams = fm.dft8(y)
            power = [i * i + q * q for i, q in beams]
            self.assertEqual(power.index(max(power)), k)

    def test_exact_for_even_beams(self):
        rng = random.Random(11)
        y = [(rng.randint(-4096, 4095), rng.randint(-4096, 4095))
             for _ in range(8)]
        beams = fm.dft8(y)
        for k in (0, 2, 4, 6):
            exact = sum(complex(*y[a]) * (1j ** (-a * k // 2)) for a in range(8))
            self.assertEqual(beams[k], (round(exact.real), round(exact.imag)))


# ------------------------------------------------------------------
# Beam selection
# ------------------------------------------------------------------


class TestSort(unittest.TestCase):

    def ranked_beams(self, powers):
        return [entry[1] for entry in fm.sort(powers, list(range(8)))]

    def test_distinct_powers(self):
        self.assertEqual(self.ranked_beams([5, 90, 3, 70, 1, 80, 60, 2]),
                         [1, 5, 3, 6])

    def test_ties_go_to_lower_beam(self):
        self.assertEqual(self.ranked_beams([7] * 8), [0, 1, 2, 3])
        self.assertEqual(self.ranked_beams([5, 7, 7, 5, 7, 0, 0, 7]),
                         [1, 2, 4, 7])
        self.assertEqual(self.ranked_beams([1, 2, 2, 2, 2, 2, 9, 2]),
                         [6, 1, 2, 3])

    def test_later_stronger_beam_moves_ahead(self):
        self.assertEqual(self.ranked_beams([0, 0, 0, 0, 0, 0, 0, 1]),
                         [7, 0, 1, 2])

    def test_exponent_travels_with_beam(self):
        ranked = fm.sort([1, 9, 3, 4, 0, 0, 0, 0], [10, 11, 12, 13, 14, 15, 16, 17])
        self.assertEqual([(b, e) for _, b, e in ranked],
                         [(1, 11), (3, 13), (2, 12), (0, 10)])

    def test_all_zero_prb(self):
        grid = [[(0, 0)] * 8 for _ in range(12)]
        beats = fm.process_prb(grid, False, False)
        self.assertEqual([beat_beam(beats[4 * rank]) for rank in range(4)],
                         [0, 1, 2, 3])
        self.assertTrue(all(beat.data == (beat_beam(beat) << 58)
                            for beat in beats))

    def test_equal_powers_of_distinct_samples(self):
        grid = [[(100, 0), (0, 100), (-100, 0), (0, -100),
                 (60, 80), (80, 60), (-60, 80), (100, 0)] for _ in range(12)]
        beats = fm.process_prb(grid, False, False)
        self.assertEqual([beat_beam(beats[4 * rank]) for rank in range(4)],
                         [0, 1, 2, 3])


# ------------------------------------------------------------------
# Output packing
# ------------------------------------------------------------------


class TestPacking(unittest.TestCase):

    def test_fields(self):
        grid = [[(0, 0)] * 8 for _ in range(12)]
        for r in range(12):
            grid[r][6] = (100 * r - 500, -30 * r)
            grid[r][2] = (-4 * r, 4 * r + 1)
        grid[0][2] = (32767, -32768)
        ranked = [(9, 6, 2), (8, 2, 8), (0, 0, 0), (0, 1, 0)]
        beats = fm.pack(grid, ranked, True, True)
        self.assertEqual(len(beats), 16)

        for n in range(4):
            data = beats[n].data
            for place in range(3):
                r = 3 * n + place
                self.assertEqual(field9(data, 2 * place),
                                 fm.rne(100 * r - 500, 2))
                self.assertEqual(field9(data, 2 * place + 1),
                                 fm.rne(-30 * r, 2))
            header = (data >> 54) & 0x3FF
            self.assertEqual(header, (6 << 4 | 2) if n == 0 else 0)

        first = beats[4].data
        self.assertEqual(field9(first, 0), 128)
        self.assertEqual(field9(first, 1), -128)
        self.assertEqual((first >> 54) & 0xF, 8)
        self.assertEqual((first >> 58) & 0x7, 2)
        self.assertEqual(beat_beam(beats[8]), 0)
        self.assertEqual(beat_beam(beats[12]), 1)

        for index, beat in enumerate(beats):
            self.assertEqual(beat.data >> 61, 0)
            self.assertEqual(beat.last, int(index == 15))
            self.assertEqual(beat.sym, int(index == 0))
            self.assertEqual(beat.slot, int(index == 0))

    def test_flags_follow_arguments(self):
        grid = [[(0, 0)] * 8 for _ in range(12)]
        ranked = [(0, 0, 0), (0, 1, 0), (0, 2, 0), (0, 3, 0)]
        beats = fm.pack(grid, ranked, True, False)
        self.assertEqual([b.sym for b in beats], [1] + [0] * 15)
        self.assertEqual([b.slot for b in beats], [0] * 16)
        beats = fm.pack(grid, ranked, False, False)
        self.assertEqual(sum(b.sym + b.slot for b in beats), 0)
        self.assertEqual(beats[15].last, 1)

    def test_negative_mantissa_bits(self):
        grid = [[(-1, -256)] * 8 for _ in range(12)]
        ranked = [(0, k, 0) for k in range(4)]
        beats = fm.pack(grid, ranked, False, False)
        self.assertEqual(beats[1].data & 0x3FFFF, 0x1FF | 0x100 << 9)


# ------------------------------------------------------------------
# Stream structure, banks and reset
# ------------------------------------------------------------------


class TestStream(unittest.TestCase):

    def probe(self, u0, v=0):
        # y0 = v + u0, every other antenna v, when the probe weights hold
        return lambda r: [(16 * v, 0), (16 * u0, 0), (0, 0), (0, 0)]

    def test_output_starts_at_second_slot(self):
        model = aligned_model(lambda g, a: probe_weights(a), discard_res=30)
        beats = feed_symbol(model, 24, self.probe(50), slot=1)
        self.assertEqual(len(beats), 32)
        self.assertEqual((beats[0].sym, beats[0].slot), (1, 1))
        self.assertEqual((beats[16].sym, beats[16].slot), (0, 0))
        self.assertEqual([b.last for b in beats].count(1), 2)

    def test_nothing_before_alignment(self):
        model = fm.FhtxModel()
        full_config(model, lambda g, a: probe_weights(a))
        self.assertEqual(feed_symbol(model, 24, self.probe(5)), [])
        self.assertEqual(feed_symbol(model, 24, self.probe(5), slot=1), [])

    def test_plain_symbol_has_no_slot_flag(self):
        model = aligned_model(lambda g, a: probe_weights(a))
        feed_symbol(model, 12, self.probe(5), slot=1)
        beats = feed_symbol(model, 12, self.probe(5))
        self.assertEqual((beats[0].sym, beats[0].slot), (1, 0))

    def test_bank_flips_at_slot_re(self):
        model = aligned_model(uniform([(1024, 0), (0, 0), (0, 0), (0, 0)]))
        feed_symbol(model, 5, self.probe(0, 10), slot=1)
        full_config(model, uniform([(512, 0), (0, 0), (0, 0), (0, 0)]))
        rest = [model.beat(re_data([(160, 0)] + [(0, 0)] * 3))
                for _ in range(7)]
        self.assertEqual(field9(rest[-1][0].data, 0), 80)
        beats = feed_symbol(model, 12, self.probe(0, 10), slot=1)
        self.assertEqual(field9(beats[0].data, 0), 40)

    def test_config_after_slot_re_waits_a_slot(self):
        model = aligned_model(uniform([(1024, 0), (0, 0), (0, 0), (0, 0)]))
        model.beat(re_data([(160, 0)] + [(0, 0)] * 3), sym=1, slot=1)
        full_config(model, uniform([(512, 0), (0, 0), (0, 0), (0, 0)]))
        beats = []
        for _ in range(11):
            beats += model.beat(re_data([(160, 0)] + [(0, 0)] * 3))
        self.assertEqual(field9(beats[0].data, 0), 80)

    def test_high_groups_write_nothing(self):
        model = aligned_model(uniform([(1024, 0), (0, 0), (0, 0), (0, 0)]))
        for group in range(fm.GROUPS, 128):
            for antenna in range(8):
                model.beat(config_data(group, antenna,
                                       [(2047, 2047)] * 4), cfg=1)
        beats = feed_symbol(model, 12, lambda r: [(160, 0)] + [(0, 0)] * 3,
                            slot=1)
        self.assertEqual(field9(beats[0].data, 0), 80)

        model = fm.FhtxModel()
        model.beat(0, slot=1)
        for group in range(fm.GROUPS, 128):
            for antenna in range(8):
                model.beat(config_data(group, antenna, [(5, 5)] * 4), cfg=1)
        with self.assertRaises(fm.UnwrittenWeightError):
            model.beat(0, sym=1, slot=1)

    def test_reserved_bits_and_flags_ignored_on_config(self):
        model = fm.FhtxModel()
        model.beat(0, slot=1)
        for group in range(fm.GROUPS):
            for antenna in range(8):
                model.beat(config_data(group, antenna, probe_weights(antenna),
                                       reserved=0x2AAAAA),
                           cfg=1, sym=1, slot=1)
        self.assertEqual(model.slot_marks_seen, 1)
        self.assertEqual(model.banks[0][3][2] >> 96, 0)
        beats = feed_symbol(model, 12, self.probe(100), slot=1)
        self.assertEqual(len(beats), 16)

    def test_unwritten_weight_raises(self):
        model = fm.FhtxModel()
        model.beat(0, slot=1)
        for antenna in range(7):
            model.beat(config_data(0, antenna, probe_weights(antenna)), cfg=1)
        with self.assertRaises(fm.UnwrittenWeightError):
            model.beat(0, sym=1, slot=1)

    def test_partial_prbs_are_discarded(self):
        model = aligned_model(lambda g, a: probe_weights(a))
        self.assertEqual(len(feed_symbol(model, 11, self.probe(3), slot=1)), 0)
        self.assertEqual(len(feed_symbol(model, 29, self.probe(3))), 32)
        beats = feed_symbol(model, 12, self.probe(3))
        self.assertEqual((len(beats), beats[0].sym), (16, 1))

    def test_res_beyond_carrier_are_discarded(self):
        model = aligned_model(lambda g, a: probe_weights(a))
        beats = feed_symbol(model, fm.RES_PER_SYMBOL + 30, self.probe(3),
                            slot=1)
        self.assertEqual(len(beats), 273 * 16)

    def test_reset_realigns_and_keeps_banks(self):
        model = aligned_model(lambda g, a: probe_weights(a))
        feed_symbol(model, 30, self.probe(3), slot=1)
        full_config(model, uniform([(1024, 0), (0, 0), (0, 0), (0, 0)]))
        model.reset()
        self.assertEqual(model.active_bank, 0)
        self.assertEqual(feed_symbol(model, 24, self.probe(3)), [])
        self.assertEqual(feed_symbol(model, 24, self.probe(3), slot=1), [])
        self.assertEqual(model.banks[1][0][0],
                         weight_word([(1024, 0), (0, 0), (0, 0), (0, 0)]))
        full_config(model, lambda g, a: probe_weights(a))
        beats = feed_symbol(model, 24, self.probe(3), slot=1)
        self.assertEqual(len(beats), 32)

    def test_beat_at_reset_edge_is_dropped(self):
        model = aligned_model(uniform([(1024, 0), (0, 0), (0, 0), (0, 0)]))
        feed_symbol(model, 12, self.probe(0, 10), slot=1)
        full_config(model, uniform([(512, 0), (0, 0), (0, 0), (0, 0)]))
        banks = copy.deepcopy(model.banks)

        self.assertEqual(model.edge(config_data(0, 5, [(2047, 2047)] * 4),
                                    cfg=1), [])
        model.reset()
        self.assertEqual(model.banks, banks)
        self.assertEqual(model.edge(re_data([(160, 0)] * 4), sym=1, slot=1),
                         [])
        model.reset()
        self.assertEqual((model.active_bank, model.slot_marks_seen), (0, 0))

        # first slot discarded, then banks A, B and A
        self.assertEqual(feed_symbol(model, 12, self.probe(0, 10), slot=1), [])
        values = [field9(feed_symbol(model, 12, self.probe(0, 10),
                                     slot=1)[0].data, 0) for _ in range(3)]
        self.assertEqual(values, [80, 40, 80])

    def test_last_re_of_prb_at_reset_edge_gives_nothing(self):
        model = aligned_model(lambda g, a: probe_weights(a))
        self.assertEqual(feed_symbol(model, 11, self.probe(3), slot=1), [])
        self.assertEqual(model.edge(re_data(self.probe(3)(11))), [])
        model.reset()
        model.beat(0, slot=1)
        self.assertEqual(len(feed_symbol(model, 12, self.probe(3), slot=1)), 16)

    def test_reset_drops_partial_prb(self):
        model = aligned_model(lambda g, a: probe_weights(a))
        feed_symbol(model, 6, self.probe(3), slot=1)
        model.reset()
        model.beat(0, slot=1)
        full_config(model, lambda g, a: probe_weights(a))
        self.assertEqual(len(feed_symbol(model, 12, self.probe(3), slot=1)), 16)


# ------------------------------------------------------------------
# Deliberate planted errors
# ------------------------------------------------------------------


def rne_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sort_greater_or_equal(powers, exponents):
    entries = [None] * fm.SELECTED
    for beam in range(fm.BEAMS):
        candidate = (powers[beam], beam, exponents[beam])
        for place in range(fm.SELECTED):
            entry = entries[place]
            if entry is None or entry[0] <= candidate[0]:
                entries.insert(place, candidate)
                entries.pop()
                break
    return entries


SUITE_CLASSES = [TestRounding, TestSaturation, TestExponent, TestPrecode,
                 TestDft, TestSort, TestPacking, TestStream]


def run_suite_with(name, replacement):
    loader = unittest.TestLoader()
    suite = unittest.TestSuite(loader.loadTestsFromTestCase(cls)
                               for cls in SUITE_CLASSES)
    with mock.patch.object(fm, name, replacement):
        result = unittest.TextTestRunner(stream=io.StringIO(),
                                         verbosity=0).run(suite)
    failed = sorted(test.id().split(".", 1)[1]
                    for test, _ in result.failures + result.errors)
    return result.testsRun, failed


class TestPlantedError(unittest.TestCase):

    def test_deliberate_planted_error_is_caught(self):
        """Deliberate planted error: the suite must fail against a model
        that rounds half up, and against a sorter that ranks with >=."""
        for name, replacement in (("rne", rne_half_up),
                                  ("sort", sort_greater_or_equal)):
            with self.subTest(planted=name):
                ran, failed = run_suite_with(name, replacement)
                print("\nplanted %-4s: %d of %d tests fail" %
                      (name, len(failed), ran))
                for test_id in failed:
                    print("    " + test_id)
                self.assertGreater(len(failed), 0)
        self.assertEqual(fm.rne.__name__, "rne")
        self.assertEqual(fm.sort.__name__, "sort")


if __name__ == "__main__":
    unittest.main()
