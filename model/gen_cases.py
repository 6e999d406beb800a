# ------------------------------------------------------------------
# gen_cases.py : test vectors of the fhtx testbench
# ------------------------------------------------------------------

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fhtx_model as fm  # noqa: E402

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

# ------------------------------------------------------------------
# Vector file codes
# ------------------------------------------------------------------

OP_BEAT          = 0
OP_IDLE          = 1
OP_RESET         = 2
OP_DRAIN         = 3
OP_EDGE          = 4
OP_END           = 15

OUT_BEAT         = 0
OUT_SEGMENT_END  = 1
OUT_END          = 15

INPUT_LINE_LIMIT = 40000
ZERO             = (0, 0)
FULL_SCALE       = (32767, -32768)

# ------------------------------------------------------------------
# Events
# ------------------------------------------------------------------


def re_event(layers, sym=0, slot=0):
    return (OP_BEAT, 0, sym, slot, fm.re_beat(layers))


def config_event(data, sym=0, slot=0):
    return (OP_BEAT, 1, sym, slot, data)


def idle_event(cycles):
    return (OP_IDLE, 0, 0, 0, cycles)


def reset_event(cycles):
    assert cycles >= 2
    return (OP_RESET, 0, 0, 0, cycles)


def drain_event():
    return (OP_DRAIN, 0, 0, 0, 0)


def edge_event(event):
    # the beat is offered at the first edge of the RESET that must follow
    op, cfg, sym, slot, data = event
    assert op == OP_BEAT
    return (OP_EDGE, cfg, sym, slot, data)


def symbol(res, slot=0):
    return [re_event(layers, sym=int(r == 0), slot=int(r == 0 and slot))
            for r, layers in enumerate(res)]


def merge(rng, base, extra):
    # extra keeps its order and never lands ahead of base[0]
    places = sorted(rng.randint(1, len(base)) for _ in extra)
    merged = []
    taken = 0
    for index, event in enumerate(base):
        merged.append(event)
        while taken < len(extra) and places[taken] == index + 1:
            merged.append(extra[taken])
            taken += 1
    return merged + extra[taken:]


# ------------------------------------------------------------------
# Weights and configuration packets
# ------------------------------------------------------------------


def quantize(value):
    return max(-2048, min(2047, round(value * 2048)))


def steering_word_table(rng):
    # each layer steers toward its own (fractional) beam with random phase
    table = []
    for _ in range(fm.GROUPS):
        layers = [(rng.uniform(0, 8), rng.uniform(0, 2 * math.pi),
                   rng.uniform(0.3, 0.4)) for _ in range(fm.LAYERS)]
        group = []
        for antenna in range(fm.ANTENNAS):
            word = []
            for direction, phase, magnitude in layers:
                weight = magnitude * cmath.exp(
                    1j * (2 * math.pi * antenna * direction / 8 + phase))
                word.append((quantize(weight.real), quantize(weight.imag)))
            group.append(word)
        table.append(group)
    return table


def config_events(rng, table, last_group=None, reserved=False, flags=False):
    order = list(range(fm.GROUPS))
    rng.shuffle(order)
    if last_group is not None:
        order.remove(last_group)
        order.append(last_group)
    events = []
    for group in order:
        antennas = list(range(fm.ANTENNAS))
        rng.shuffle(antennas)
        if group == last_group:
            # the fetch reads antennas 0 and 1 first, so they are written last
            antennas = [a for a in antennas if a > 1] + [1, 0]
        for antenna in antennas:
            spare = rng.getrandbits(22) if reserved else 0
            sym, slot = (rng.getrandbits(1), rng.getrandbits(1)) if flags else (0, 0)
            data = fm.config_beat(group, antenna, table[group][antenna], spare)
            events.append(config_event(data, sym, slot))
    return events


def high_group_events(rng):
    events = []
    for group in range(fm.GROUPS, 128):
        for antenna in range(fm.ANTENNAS):
            word = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                    for _ in range(fm.LAYERS)]
            data = fm.config_beat(group, antenna, word, rng.getrandbits(22))
            events.append(config_event(data, rng.getrandbits(1), rng.getrandbits(1)))
    return events


# ------------------------------------------------------------------
# Layer data
# ------------------------------------------------------------------


def clamp16(value):
    return max(-32768, min(32767, value))


def qam_sample(rng, amplitude, levels):
    scale = amplitude / levels[-1]
    noise = 0.03 * amplitude
    return (clamp16(round(rng.choice(levels) * scale + rng.gauss(0, noise))),
            clamp16(round(rng.choice(levels) * scale + rng.gauss(0, noise))))


def random_prb(rng):
    layers = []
    for _ in range(fm.LAYERS):
        amplitude = 0 if rng.random() < 0.1 else math.exp(
            rng.uniform(math.log(800), math.log(9000)))
        levels = rng.choice([(-1, 1), (-3, -1, 1, 3)])
        layers.append((amplitude, levels))
    return [[qam_sample(rng, amplitude, levels) for amplitude, levels in layers]
            for _ in range(fm.RES_PER_PRB)]


def random_res(rng, count):
    res = []
    while len(res) < count:
        res += random_prb(rng)
    return res[:count]


def full_scale_res(rng, count):
    return [[(rng.choice(FULL_SCALE), rng.choice(FULL_SCALE))
             for _ in range(fm.LAYERS)] for _ in range(count)]


def realignment(rng, table, discarded=0):
    # first lm_slot RE and a full configuration
    events = [re_event(random_res(rng, 1)[0], sym=1, slot=1)]
    configs = config_events(rng, table)
    if discarded:
        res = [re_event(layers, sym=int(r == discarded // 2))
               for r, layers in enumerate(random_res(rng, discarded))]
        configs = merge(rng, configs, res)
    return events + configs


# ------------------------------------------------------------------
# Case recording and rendering
# ------------------------------------------------------------------


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.events = []

    def add(self, events):
        self.events += events

    def render(self, model=None):
        model = model or fm.FhtxModel()
        inputs = []
        outputs = []
        for index, (op, cfg, sym, slot, data) in enumerate(self.events):
            mark = 0
            if op == OP_BEAT:
                beats = model.beat(data, cfg, sym, slot)
                mark = int(bool(beats))
                for beat in beats:
                    outputs.append(out_line(OUT_BEAT, beat))
            elif op == OP_EDGE:
                following = self.events[index + 1:index + 2]
                if not following or following[0][0] != OP_RESET:
                    raise ValueError("%s event %d: EDGE not followed by RESET"
                                     % (self.name, index))
                model.edge(data, cfg, sym, slot)
            elif op == OP_RESET:
                model.reset()
                outputs.append(OUT_SEGMENT_END << 68)
            inputs.append(op << 132 | cfg << 131 | sym << 130 | slot << 129
                          | mark << 128 | data)
        inputs.append(OP_END << 132)
        outputs.append(OUT_END << 68)
        if len(inputs) >= INPUT_LINE_LIMIT:
            raise ValueError("%s has %d input lines" % (self.name, len(inputs)))
        return inputs, outputs


def out_line(op, beat):
    return (op << 68 | beat.last << 66 | beat.sym << 65 | beat.slot << 64
            | beat.data)


def write_hex(path, name, values, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write("// generated by model/gen_cases.py, do not edit\n")
        handle.write("// case %s\n" % name)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# ------------------------------------------------------------------
# workload
# ------------------------------------------------------------------


def case_workload():
    case = Case("workload", 20101)
    rng = case.rng

    current = steering_word_table(rng)
    following = steering_word_table(rng)
    case.add(realignment(rng, current))

    slot = symbol(random_res(rng, fm.RES_PER_SYMBOL), slot=1)
    slot += symbol(random_res(rng, 5 * 12))
    case.add(merge(rng, slot, config_events(rng, following)))

    case.add(symbol(random_res(rng, 6 * 12), slot=1))
    return case


# ------------------------------------------------------------------
# stalls
# ------------------------------------------------------------------


def case_stalls():
    case = Case("stalls", 20102)
    rng = case.rng

    case.add(realignment(rng, steering_word_table(rng)))

    slots = 4
    for number in range(slots):
        events = []
        for count in range(rng.randint(2, 3)):
            prbs = rng.randint(2, 5)
            events += symbol(random_res(rng, 12 * prbs), slot=int(count == 0))
        if number < slots - 1:
            events = merge(rng, events,
                           config_events(rng, steering_word_table(rng)))
        pauses = [idle_event(rng.randint(1, 60)) for _ in range(3)]
        case.add(merge(rng, events, pauses))
    return case


# ------------------------------------------------------------------
# config
# ------------------------------------------------------------------


def ending_at_slot(rng, events, configs):
    # the last packet follows the last RE, so its final beat meets the lm_slot RE
    return merge(rng, events, configs[:-8]) + configs[-8:]


def case_config():
    case = Case("config", 20103)
    rng = case.rng
    tables = [steering_word_table(rng) for _ in range(5)]

    # back to back, reserved bits and RE flags set, then groups 69 to 127
    case.add([re_event(random_res(rng, 1)[0], sym=1, slot=1)])
    case.add(config_events(rng, tables[0], reserved=True, flags=True))
    case.add(high_group_events(rng))

    # full carrier
    events = symbol(random_res(rng, fm.RES_PER_SYMBOL), slot=1)
    configs = config_events(rng, tables[1], last_group=0, reserved=True)
    case.add(ending_at_slot(rng, events, configs))

    # single group, the next configuration back to back after the REs
    events = symbol(random_res(rng, 48), slot=1)
    events += symbol(random_res(rng, 48))
    events += symbol(random_res(rng, 24))
    case.add(events)
    case.add(config_events(rng, tables[2], last_group=0, flags=True))

    # configuration inside PRBs
    events = symbol(random_res(rng, 48), slot=1)
    events += symbol(random_res(rng, 108))
    configs = config_events(rng, tables[3], last_group=0)
    case.add(ending_at_slot(rng, events, configs))

    case.add(symbol(random_res(rng, 12), slot=1))
    case.add(symbol(random_res(rng, 72)))
    return case


# ------------------------------------------------------------------
# reset
# ------------------------------------------------------------------


def case_reset():
    case = Case("reset", 20104)
    rng = case.rng

    # mid-symbol, with part of the next configuration written
    case.add(realignment(rng, steering_word_table(rng)))
    events = symbol(random_res(rng, 48), slot=1)
    events += symbol(random_res(rng, 120))
    cut = 48 + 5 * 12 + 7
    configs = config_events(rng, steering_word_table(rng))[:300]
    case.add(merge(rng, events[:cut], configs))
    case.add([reset_event(20)])

    # during a configuration packet
    case.add(realignment(rng, steering_word_table(rng), discarded=30))
    events = symbol(random_res(rng, 72), slot=1)
    configs = config_events(rng, steering_word_table(rng))
    case.add(merge(rng, events, configs[:8 * 20]))
    case.add(configs[8 * 20:8 * 20 + 3])
    case.add([reset_event(2)])

    # right before an lm_slot RE, after the engine has drained
    case.add(realignment(rng, steering_word_table(rng)))
    events = symbol(random_res(rng, 60), slot=1)
    case.add(merge(rng, events, config_events(rng, steering_word_table(rng))))
    case.add([drain_event(), reset_event(5)])

    # right after an lm_slot RE
    case.add(realignment(rng, steering_word_table(rng)))
    events = symbol(random_res(rng, 48), slot=1)
    case.add(merge(rng, events, config_events(rng, steering_word_table(rng))))
    case.add(symbol(random_res(rng, 1), slot=1))
    case.add([reset_event(3)])

    # mid-PRB, then the mapper carries on with its symbol and a packet
    case.add(realignment(rng, steering_word_table(rng)))
    events = symbol(random_res(rng, 36), slot=1)
    events += symbol(random_res(rng, 24))
    events = merge(rng, events, config_events(rng, steering_word_table(rng)))
    events += symbol(random_res(rng, 7))
    case.add(events)
    case.add([reset_event(7)])

    carry_on = [re_event(layers) for layers in random_res(rng, 20)]
    carry_on += symbol(random_res(rng, 15))
    packet = config_events(rng, steering_word_table(rng))[8 * 30 + 3:8 * 31]
    case.add(merge(rng, carry_on, packet))
    case.add(realignment(rng, steering_word_table(rng)))
    case.add(symbol(random_res(rng, 48), slot=1))
    case.add(symbol(random_res(rng, 36)))
    return case


# ------------------------------------------------------------------
# partial
# ------------------------------------------------------------------


def case_partial():
    case = Case("partial", 20105)
    rng = case.rng

    case.add(realignment(rng, steering_word_table(rng)))

    lengths = [12 * rng.randint(1, 3) + tail for tail in range(1, 12)]
    lengths += list(range(1, 12))
    rng.shuffle(lengths)
    lengths = [29] + lengths[:11] + [fm.RES_PER_SYMBOL + 29, 24] + lengths[11:]
    lengths.append(43)

    events = []
    for count, length in enumerate(lengths):
        events += symbol(random_res(rng, length), slot=int(count == 0))
    case.add(merge(rng, events, config_events(rng, steering_word_table(rng))))

    case.add(symbol(random_res(rng, 5), slot=1))
    case.add(symbol(random_res(rng, 35)))
    case.add(symbol(random_res(rng, 12)))
    return case


# ------------------------------------------------------------------
# extremes
# ------------------------------------------------------------------

HIGH_TARGETS = [255, 256, 510, 511, 512, 1021, 1022, 1023, 1024, 2043, 2044,
                2047, 2048, 4087, 4088, 4095, 4096, 8175, 8176, 8191, 8192,
                16351, 16352, 16383, 16384, 32703, 32704, 32760]
LOW_TARGETS = [-256, -257, -512, -513, -514, -1024, -1025, -1026, -1027,
               -2048, -2049, -2052, -2053, -4096, -4097, -4104, -4105, -8192,
               -8193, -8208, -8209, -16384, -16385, -16416, -16417, -32768]
ODD_TARGETS = [511, 1023, 2047, 4095, -257, -513, -514, -1027, -2053, -4096]


def probe_word(antenna):
    # layers 0 and 3 on every antenna, layer 1 on antenna 0, layer 2 on antenna 4
    half = (1024, 0)
    return [half, half if antenna == 0 else ZERO, half if antenna == 4 else ZERO,
            half]


def probe_re(rng, v, u0, u4):
    # y[a] = v + u0 (a = 0) + u4 (a = 4) exactly, so b0 = 8v + u0 + u4,
    # even beams u0 + u4 and odd beams u0 - u4
    layer0 = []
    layer3 = []
    for total in (16 * v[0], 16 * v[1]):
        first = rng.randint(max(-32768, total - 32767), min(32767, total + 32768))
        layer0.append(first)
        layer3.append(total - first)
    return [tuple(layer0), (16 * u0[0], 16 * u0[1]), (16 * u4[0], 16 * u4[1]),
            tuple(layer3)]


def tie_re(rng):
    # layers 1 and 2 land exactly half a count above or below an integer on
    # antennas 0 and 4, so their rounding is a tie of either parity
    re = probe_re(rng, (rng.randint(-2000, 2000), rng.randint(-2000, 2000)),
                  ZERO, ZERO)
    halves = []
    for _ in range(2):
        parts = tuple(16 * rng.randint(-2000, 2000) + rng.choice((8, -8))
                      for _ in range(2))
        halves.append(parts)
    return [re[0], halves[0], halves[1], re[3]]


def solve_beam0(rng, target):
    # b0 = 8v + u0 + u4 for one component, every y inside 13 bits
    for _ in range(20):
        u4 = rng.randint(-3, 3)
        v = (target - u4) // 8
        u0 = target - u4 - 8 * v
        if all(-4096 <= y <= 4095 for y in (v, v + u0, v + u4)):
            return v, u0, u4
    v = target // 8
    return v, target - 8 * v, 0


def beam0_target_re(rng, target_i, target_q):
    parts = [solve_beam0(rng, target_i), solve_beam0(rng, target_q)]
    return probe_re(rng, (parts[0][0], parts[1][0]), (parts[0][1], parts[1][1]),
                    (parts[0][2], parts[1][2]))


def odd_target_re(rng, target_i, target_q):
    u0 = (-(-target_i // 2), -(-target_q // 2))
    u4 = (u0[0] - target_i, u0[1] - target_q)
    return probe_re(rng, ZERO, u0, u4)


def extreme_prb(rng, target, place_re):
    # one RE carries the target, the rest stay clear of both extremes
    res = []
    peak = rng.randrange(12)
    for r in range(12):
        if r == peak:
            res.append(place_re(rng, target, 0) if target > 0
                       else place_re(rng, 0, target))
        elif target > 0:
            res.append(place_re(rng, rng.randint(-200, target // 2),
                                rng.randint(-200, 200)))
        else:
            res.append(place_re(rng, rng.randint(-200, 200),
                                rng.randint(target // 2, 200)))
    return res


def random_probe_re(rng):
    return probe_re(rng, (rng.randint(-4000, 4000), rng.randint(-4000, 4000)),
                    (rng.randint(-90, 90), rng.randint(-90, 90)),
                    (rng.randint(-90, 90), rng.randint(-90, 90)))


def saturating_word(antenna):
    angle = 2 * math.pi * antenna / 8
    weight = (2047 if math.cos(angle) >= 0 else -2048,
              2047 if math.sin(angle) >= 0 else -2048)
    return [weight, weight, ZERO, ZERO]


def full_scale_word(rng):
    return [(rng.choice((2047, -2048, 0)), rng.choice((2047, -2048, 0)))
            for _ in range(fm.LAYERS)]


def beams_of(layers, group_table):
    return fm.dft8(fm.precode(layers, group_table))


def case_extremes():
    case = Case("extremes", 20106)
    rng = case.rng

    # symbol A: one carry target a PRB on the probe groups
    target_prbs = [extreme_prb(rng, t, beam0_target_re) for t in HIGH_TARGETS]
    target_prbs += [extreme_prb(rng, t, beam0_target_re) for t in LOW_TARGETS]
    while len(target_prbs) % 4:
        target_prbs.append([random_probe_re(rng) for _ in range(12)])
    probe_groups = len(target_prbs) // 4

    # symbol B: ties, zeros, full scale, carries on the odd beams
    special = []
    for _ in range(2):
        special.append([probe_re(rng, ZERO, (u, -u), ZERO)
                        for u in (rng.randint(-2047, 2047) for _ in range(12))])
    special.append([probe_re(rng, ZERO, (u, u // 2), (u, u // 2))
                    for u in (rng.randint(-2047, 2047) for _ in range(12))])
    special.append([probe_re(rng, ZERO, (u, 0), (-u, 0))
                    for u in (rng.randint(-2047, 2047) for _ in range(12))])
    special.append([probe_re(rng, ZERO, (u, 0), (-u // 2, 0))
                    for u in (rng.randint(-2047, 2047) for _ in range(12))])
    special.append([probe_re(rng, (-a, a), (8 * a, 0), ZERO)
                    for a in (rng.randint(-255, 255) for _ in range(12))])
    special.append([[ZERO] * 4 for _ in range(12)])
    special.append([[ZERO] * 4 for _ in range(12)])
    for _ in range(2):
        special.append([tie_re(rng) for _ in range(12)])
    special.append([probe_re(rng, (-4096, -4096), ZERO, ZERO)
                    for _ in range(12)])
    special.append([probe_re(rng, (4095, 4095), ZERO, ZERO)
                    for _ in range(12)])
    special.append([beam0_target_re(rng, 511, -513)]
                   + [beam0_target_re(rng, 3, -3) for _ in range(11)])
    odd_prbs = [extreme_prb(rng, t, odd_target_re) for t in ODD_TARGETS]
    special += odd_prbs
    while len(special) % 4:
        special.append([random_probe_re(rng) for _ in range(12)])
    assert len(special) <= len(target_prbs)

    # group table of the first slot
    boresight = [(quantize(0.35 * math.cos(p)), quantize(0.35 * math.sin(p)))
                 for p in (rng.uniform(0, 2 * math.pi) for _ in range(4))]
    table = steering_word_table(rng)
    for group in range(probe_groups):
        table[group] = [probe_word(a) for a in range(8)]
    boresight_group = probe_groups
    saturating_group = probe_groups + 1
    full_scale_group = probe_groups + 2
    zero_group = probe_groups + 3
    table[boresight_group] = [boresight] * 8
    table[saturating_group] = [saturating_word(a) for a in range(8)]
    table[full_scale_group] = [full_scale_word(rng) for _ in range(8)]
    table[zero_group] = [[ZERO] * 4 for _ in range(8)]

    # boresight, saturating, full-scale and zero-weight PRBs
    tail = [random_prb(rng) for _ in range(2)]
    tail += [full_scale_res(rng, 12) for _ in range(2)]
    for _ in range(4):
        res = []
        for _ in range(12):
            value = rng.choice(FULL_SCALE)
            pick = rng.randrange(3)
            x = ((value, 0), (0, value), (value, value))[pick]
            res.append([x, x, ZERO, ZERO])
        tail.append(res)
    tail += [full_scale_res(rng, 12) for _ in range(4)]
    tail += [full_scale_res(rng, 12), random_prb(rng)]
    tail += [random_prb(rng), full_scale_res(rng, 12)]

    symbol_a = [re for prb in target_prbs + tail for re in prb]
    symbol_b = [re for prb in special for re in prb]

    # check the stimulus reaches what it is meant to
    seen = set()
    for r, layers in enumerate(symbol_a):
        beams = beams_of(layers, table[r // fm.RES_PER_GROUP])
        seen.update(v for beam in beams for v in beam)
        if r // fm.RES_PER_GROUP == boresight_group:
            assert all(beam == ZERO for beam in beams[1:])
    for prb, target in zip(target_prbs, HIGH_TARGETS + LOW_TARGETS):
        values = [v for layers in prb for v in beams_of(layers, table[0])[0]]
        assert target in (max(values), min(values)), target
    for prb, target in zip(odd_prbs, ODD_TARGETS):
        values = [v for layers in prb for v in beams_of(layers, table[0])[1]]
        assert target in (max(values), min(values)), target
    assert {32767, -32768} <= seen

    # first slot, with the second slot's saturating weights written in band
    following = steering_word_table(rng)
    for group in range(4):
        following[group] = [full_scale_word(rng) for _ in range(8)]
    case.add(realignment(rng, table))
    events = symbol(symbol_a, slot=1) + symbol(symbol_b)
    case.add(merge(rng, events, config_events(rng, following)))

    res = full_scale_res(rng, 48) + random_res(rng, 24) + full_scale_res(rng, 24)
    case.add(symbol(res, slot=1))
    return case


# ------------------------------------------------------------------
# edge
# ------------------------------------------------------------------


class EdgeWriteModel(fm.FhtxModel):
    # The fault the case must catch. A configuration beat taken at the
    # reset edge is written to the bank that is inactive at that edge.
    def edge(self, data, cfg=0, sym=0, slot=0):
        if cfg:
            self._configure(data)
        return super().edge(data, cfg, sym, slot)


def slot_res(rng, count=fm.RES_PER_PRB):
    return symbol(random_res(rng, count), slot=1)


def after_reset(rng, cycles):
    # the first slot is discarded, the next three read banks A, B and A
    events = [reset_event(cycles)]
    for _ in range(4):
        events += slot_res(rng)
    return events


def edge_config(rng, antenna, banked):
    word = banked[0]
    while word in banked:
        word = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                for _ in range(fm.LAYERS)]
    return edge_event(config_event(fm.config_beat(0, antenna, word)))


def changed_prbs(outputs, other):
    # PRBs of each segment whose beats differ
    changed = [set()]
    place = 0
    for value, changed_value in zip(outputs, other):
        if value >> 68 == OUT_SEGMENT_END:
            changed.append(set())
            place = 0
            continue
        if value != changed_value:
            changed[-1].add(place // 16)
        place += 1
    return changed


def case_edge():
    case = Case("edge", 20107)
    rng = case.rng
    tables = [steering_word_table(rng) for _ in range(3)]

    # bank B from the first configuration, bank A from the second
    case.add(config_events(rng, tables[0]))
    case.add(slot_res(rng))
    case.add(config_events(rng, tables[1]))
    case.add(slot_res(rng))

    # configuration beat at the edge, bank A active
    banked = [tables[0][0][6], tables[1][0][6]]
    case.add([drain_event(), edge_config(rng, 6, banked)])
    case.add(after_reset(rng, 3))

    # configuration beat at the edge, bank B active
    case.add(config_events(rng, tables[2]))
    case.add(slot_res(rng))
    banked = [tables[1][0][1], tables[2][0][1]]
    case.add([drain_event(), edge_config(rng, 1, banked)])
    case.add(after_reset(rng, 2))

    # lm_slot RE at the edge, bank A active
    case.add([drain_event()])
    case.add([edge_event(re_event(random_res(rng, 1)[0], sym=1, slot=1))])
    case.add(after_reset(rng, 4))

    # lm_sym RE at the edge with output in flight, bank B active
    case.add(slot_res(rng, 2 * fm.RES_PER_PRB))
    case.add([edge_event(re_event(random_res(rng, 1)[0], sym=1))])
    case.add(after_reset(rng, 2))

    # last RE of a PRB at the edge, bank B active
    case.add(slot_res(rng))
    res = random_res(rng, fm.RES_PER_PRB)
    case.add(symbol(res[:-1]) + [drain_event()])
    case.add([edge_event(re_event(res[-1]))])
    case.add(after_reset(rng, 3))

    # The fault must show in the slot that reads bank B after the first
    # edge and in both that read bank A after the second. Bank A is not
    # written again, so its later reads differ too.
    _, outputs = case.render()
    _, faulty = case.render(EdgeWriteModel())
    changed = changed_prbs(outputs, faulty)
    assert changed[:3] == [set(), {1}, {0, 2}], changed
    return case


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

CASES = [case_workload, case_stalls, case_config, case_reset, case_partial,
         case_extremes, case_edge]


def main():
    out_dir = CASE_DIR
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        out_dir = sys.argv[2]
    elif len(sys.argv) != 1:
        sys.exit("usage: gen_cases.py [--out FOLDER]")
    os.makedirs(out_dir, exist_ok=True)
    for build in CASES:
        case = build()
        inputs, outputs = case.render()
        base = os.path.join(out_dir, case.name)
        write_hex(base + ".in.hex", case.name, inputs, 34)
        write_hex(base + ".out.hex", case.name, outputs, 18)
        beats = sum(1 for value in outputs if value >> 68 == OUT_BEAT)
        segments = 1 + sum(1 for value in outputs if value >> 68 == OUT_SEGMENT_END)
        print("%-9s %6d input lines %6d expected beats %4d PRBs %d segments"
              % (case.name, len(inputs), beats, beats // 16, segments))


if __name__ == "__main__":
    main()
