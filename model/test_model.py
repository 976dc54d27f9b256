import os
import random
import sys
import traceback
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gbp_fp as fp
from gbp_fp import (CANONICAL_NAN, MINUS_INF, MINUS_ONE, MINUS_ZERO, ONE, PLUS_INF, PLUS_ZERO, add, fms, mul,
                    rcp, sub, to_bits, to_float)
import gbp_model
import gbp_top_model as top


# REFERENCE ROUNDING BY FRACTIONS

def fraction_of(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def reference_round(value):
    """Nearest-even 24-bit rounding of a non-zero Fraction, flushed and saturated."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2 ** (exponent + 1):
        exponent += 1
    while magnitude < 2 ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 2 ** 24:
        whole //= 2
        exponent += 1
    if exponent < -126:
        return MINUS_ZERO if sign else PLUS_ZERO
    if exponent > 127:
        return MINUS_INF if sign else PLUS_INF
    return (sign << 31) | ((exponent + 127) << 23) | (whole - 2 ** 23)


def random_normal_bits(generator, low_exponent=-20, high_exponent=20):
    sign = generator.getrandbits(1)
    exponent = generator.randint(low_exponent, high_exponent) + 127
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


# FUSED MULTIPLY-SUBTRACT

def test_fms_nan_inputs():
    payload_nans = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FC12345]
    for nan in payload_nans:
        assert fms(nan, ONE, ONE) == CANONICAL_NAN
        assert fms(ONE, nan, ONE) == CANONICAL_NAN
        assert fms(ONE, ONE, nan) == CANONICAL_NAN
        assert fms(PLUS_INF, ONE, nan) == CANONICAL_NAN
        assert rcp(nan) == CANONICAL_NAN


def test_fms_infinities():
    assert fms(PLUS_INF, PLUS_ZERO, ONE) == CANONICAL_NAN
    assert fms(MINUS_ZERO, PLUS_INF, ONE) == CANONICAL_NAN
    assert fms(0x00000001, PLUS_INF, ONE) == CANONICAL_NAN
    # -(+inf * 1) = -inf meets c = +inf
    assert fms(PLUS_INF, ONE, PLUS_INF) == CANONICAL_NAN
    assert fms(PLUS_INF, ONE, MINUS_INF) == MINUS_INF
    assert fms(PLUS_INF, MINUS_ONE, PLUS_INF) == PLUS_INF
    assert fms(PLUS_INF, ONE, ONE) == MINUS_INF
    assert fms(ONE, MINUS_INF, ONE) == PLUS_INF
    assert fms(ONE, ONE, PLUS_INF) == PLUS_INF
    assert fms(ONE, ONE, MINUS_INF) == MINUS_INF
    assert fms(PLUS_ZERO, ONE, MINUS_INF) == MINUS_INF


def test_fms_zero_signs():
    # both zeros, same sign: that sign
    assert fms(PLUS_ZERO, ONE, MINUS_ZERO) == MINUS_ZERO
    assert fms(MINUS_ZERO, ONE, PLUS_ZERO) == PLUS_ZERO
    # both zeros, opposite signs: +0
    assert fms(PLUS_ZERO, ONE, PLUS_ZERO) == PLUS_ZERO
    assert fms(MINUS_ZERO, ONE, MINUS_ZERO) == PLUS_ZERO
    # exact cancellation of non-zero terms: +0
    assert fms(ONE, ONE, ONE) == PLUS_ZERO
    assert fms(MINUS_ONE, ONE, MINUS_ONE) == PLUS_ZERO
    assert sub(to_bits(-2.5), to_bits(-2.5)) == PLUS_ZERO
    assert add(to_bits(3.0), to_bits(-3.0)) == PLUS_ZERO
    # zero product leaves c as it is
    assert fms(PLUS_ZERO, to_bits(5.0), to_bits(-7.25)) == to_bits(-7.25)


def test_product_signs():
    assert mul(PLUS_ZERO, ONE) == PLUS_ZERO
    assert mul(MINUS_ZERO, ONE) == MINUS_ZERO
    assert mul(PLUS_ZERO, MINUS_ONE) == MINUS_ZERO
    assert mul(MINUS_ZERO, MINUS_ONE) == PLUS_ZERO
    assert mul(to_bits(2.0), to_bits(-3.0)) == to_bits(-6.0)
    assert mul(to_bits(-2.0), to_bits(-3.0)) == to_bits(6.0)
    # the form with c = +0 returns the negated product
    assert fms(to_bits(2.0), fp.negate(to_bits(3.0)), PLUS_ZERO) == to_bits(6.0)
    assert fms(to_bits(2.0), to_bits(3.0), PLUS_ZERO) == to_bits(-6.0)


def test_derived_zero_signs():
    assert add(PLUS_ZERO, PLUS_ZERO) == PLUS_ZERO
    assert add(MINUS_ZERO, MINUS_ZERO) == MINUS_ZERO
    assert add(PLUS_ZERO, MINUS_ZERO) == PLUS_ZERO
    assert sub(MINUS_ZERO, PLUS_ZERO) == MINUS_ZERO
    assert sub(PLUS_ZERO, PLUS_ZERO) == PLUS_ZERO
    assert sub(MINUS_ZERO, MINUS_ZERO) == PLUS_ZERO


def test_subnormal_inputs():
    tiny = 0x00400000
    assert fms(tiny, to_bits(2.0 ** 100), ONE) == ONE
    assert mul(tiny, ONE) == PLUS_ZERO
    assert mul(tiny | 0x80000000, ONE) == MINUS_ZERO
    assert add(tiny, ONE) == ONE
    assert add(tiny, MINUS_ZERO) == PLUS_ZERO
    assert add(tiny | 0x80000000, MINUS_ZERO) == MINUS_ZERO
    assert rcp(tiny) == PLUS_INF
    assert rcp(tiny | 0x80000000) == MINUS_INF


def test_flush_and_overflow():
    smallest = 0x00800000
    assert mul(smallest, to_bits(0.5)) == PLUS_ZERO
    assert mul(fp.negate(smallest), to_bits(0.5)) == MINUS_ZERO
    assert mul(smallest, ONE) == smallest
    # 2^-126 - 2^-152 rounds up to 2^-126 with an unbounded exponent
    assert fms(to_bits(2.0 ** -76), to_bits(2.0 ** -76), smallest) == smallest
    # 2^-126 - 2^-150 is exact at 24 bits and below 2^-126
    assert fms(to_bits(2.0 ** -75), to_bits(2.0 ** -75), smallest) == PLUS_ZERO
    assert mul(smallest, to_bits(1.0 - 2.0 ** -24)) == PLUS_ZERO
    largest = 0x7F7FFFFF
    assert mul(largest, to_bits(2.0)) == PLUS_INF
    assert mul(largest, to_bits(-2.0)) == MINUS_INF
    assert add(largest, largest) == PLUS_INF
    assert add(largest, to_bits(2.0 ** 103)) == PLUS_INF
    assert add(largest, to_bits(2.0 ** 103) - 1) == largest
    # infinity from c alone is kept
    assert add(largest, to_bits(2.0 ** 102)) == largest


def test_rounding_ties():
    one_ulp = to_bits(2.0 ** -23)
    half_ulp = to_bits(2.0 ** -24)
    assert add(ONE, half_ulp) == ONE
    assert add(ONE + 1, half_ulp) == ONE + 2
    assert add(ONE, to_bits(2.0 ** -24 + 2.0 ** -40)) == ONE + 1
    assert add(ONE, one_ulp) == ONE + 1
    # fused: 1 - (1 + 2^-23)(1 - 2^-23) = 2^-46, exact
    assert fms(ONE + 1, to_bits(1.0 - 2.0 ** -23), ONE) == to_bits(2.0 ** -46)


def test_reciprocal_specials():
    assert rcp(PLUS_ZERO) == PLUS_INF
    assert rcp(MINUS_ZERO) == MINUS_INF
    assert rcp(PLUS_INF) == PLUS_ZERO
    assert rcp(MINUS_INF) == MINUS_ZERO
    assert rcp(ONE) == ONE
    assert rcp(to_bits(-4.0)) == to_bits(-0.25)
    assert rcp(to_bits(2.0 ** 126)) == 0x00800000
    assert rcp(to_bits(2.0 ** 126) + 1) == PLUS_ZERO
    assert rcp(fp.negate(to_bits(2.0 ** 126) + 1)) == MINUS_ZERO
    assert rcp(to_bits(2.0 ** -126)) == to_bits(2.0 ** 126)
    assert rcp(0x00800001) == 0x7E7FFFFE


def test_fms_against_fractions():
    generator = random.Random(11)
    for _ in range(4000):
        a = random_normal_bits(generator)
        b = random_normal_bits(generator)
        c = random_normal_bits(generator, -40, 40)
        if generator.random() < 0.3:
            # near-cancelling c
            c = mul(a, b) ^ (generator.getrandbits(2))
        exact = fraction_of(c) - fraction_of(a) * fraction_of(b)
        expected = PLUS_ZERO if exact == 0 else reference_round(exact)
        assert fms(a, b, c) == expected, (hex(a), hex(b), hex(c))


def test_fms_extreme_ranges():
    generator = random.Random(12)
    for _ in range(3000):
        a = random_normal_bits(generator, -126, 127)
        b = random_normal_bits(generator, -126, 127)
        c = random_normal_bits(generator, -126, 127)
        exact = fraction_of(c) - fraction_of(a) * fraction_of(b)
        expected = PLUS_ZERO if exact == 0 else reference_round(exact)
        assert fms(a, b, c) == expected, (hex(a), hex(b), hex(c))


def test_reciprocal_against_fractions():
    generator = random.Random(13)
    for _ in range(4000):
        x = random_normal_bits(generator, -126, 127)
        assert rcp(x) == reference_round(1 / fraction_of(x)), hex(x)


def test_against_numpy():
    generator = np.random.default_rng(14)
    signs = generator.integers(0, 2, size=(3, 20000), dtype=np.uint32)
    exponents = generator.integers(127 - 60, 127 + 60, size=(3, 20000), dtype=np.uint32)
    mantissas = generator.integers(0, 1 << 23, size=(3, 20000), dtype=np.uint32)
    words = (signs << 31) | (exponents << 23) | mantissas
    x = words[0].view(np.float32)
    y = words[1].view(np.float32)
    with np.errstate(over='ignore', under='ignore'):
        products = (x * y).view(np.uint32)
        sums = (x + y).view(np.uint32)
        quotients = (np.float32(1.0) / x).view(np.uint32)
    checked = 0
    for i in range(words.shape[1]):
        xi, yi = int(words[0, i]), int(words[1, i])
        for expected, got in ((int(products[i]), mul(xi, yi)), (int(sums[i]), add(xi, yi)),
                              (int(quotients[i]), rcp(xi))):
            # numpy keeps subnormals, so compare only normal, zero-free results
            if (expected >> 23) & 0xFF == 0:
                continue
            assert got == expected, (hex(xi), hex(yi), hex(expected), hex(got))
            checked += 1
    assert checked > 50000


def test_conversion_helpers():
    assert to_bits(1.0) == ONE
    assert to_bits(-0.0) == MINUS_ZERO
    assert to_float(MINUS_ONE) == -1.0
    assert fp.is_nan(to_bits(float('nan')))
    assert not fp.is_nan(PLUS_INF)


# WORKED CASE OF THE PRODUCT SIGN

def eliminate_two_by_two(correct_product):
    p00, p01, p11 = to_bits(2.0), to_bits(-1.0), to_bits(2.0)
    eta0, eta1 = to_bits(1.0), to_bits(0.0)
    r = rcp(p00)
    if correct_product:
        l1 = fms(p01, fp.negate(r), MINUS_ZERO)
    else:
        l1 = fms(p01, r, PLUS_ZERO)
    precision = fms(l1, p01, p11)
    information = fms(l1, eta0, eta1)
    return to_float(r), to_float(l1), precision, information


def test_worked_case():
    r, l1, precision, information = eliminate_two_by_two(True)
    assert r == 0.5
    assert l1 == -0.5
    assert precision == to_bits(1.5)
    assert information == to_bits(0.5)


def test_worked_case_wrong_form():
    r, l1, precision, information = eliminate_two_by_two(False)
    assert l1 == 0.5
    assert precision == to_bits(2.5)
    assert information == to_bits(-0.5)


# MESSAGE COMPUTATION

def test_operation_counts():
    groups = {}
    for op in gbp_model.OPERATIONS:
        groups.setdefault(op.group, []).append(op)
    sizes = {name: len(ops) for name, ops in groups.items()}
    assert sizes == {'incoming': 9, 'source': 9, 'change': 9,
                     'reciprocal0': 1, 'multiplier0': 5, 'matrix0': 15, 'vector0': 5,
                     'reciprocal1': 1, 'multiplier1': 4, 'matrix1': 10, 'vector1': 4,
                     'reciprocal2': 1, 'multiplier2': 3, 'matrix2': 6, 'vector2': 3}
    assert sum(op.kind == 'fms' for op in gbp_model.OPERATIONS) == 82


def test_groups_independent_and_ordered():
    defined = set(gbp_model.CONSTANTS)
    for i in range(9):
        defined |= {'B%d' % i, 'MS%d' % i, 'MD%d' % i}
    for i in range(6):
        defined.add('E%d.0' % i)
        defined |= {'J%d%d.0' % (i, j) for j in range(i, 6)}
    names = [op.name for op in gbp_model.OPERATIONS]
    assert len(set(names)) == len(names)
    group_results = {}
    for op in gbp_model.OPERATIONS:
        group_results.setdefault(op.group, set()).add(op.name)
    for op in gbp_model.OPERATIONS:
        for operand in (op.a, op.b, op.c):
            if operand is None:
                continue
            name = operand.lstrip('-')
            assert name in defined, (op, name)
            assert name not in group_results[op.group], (op, name)
        defined.add(op.name)


def schur_reference(factor, belief_s, msg_fs, direction):
    values = [to_float(v) for v in factor]
    eta = np.array(values[:6], dtype=np.float64)
    precision = np.zeros((6, 6))
    position = 6
    for i in range(6):
        for j in range(i, 6):
            precision[i, j] = precision[j, i] = values[position]
            position += 1
    source = [0, 1, 2] if direction == 0 else [3, 4, 5]
    destination = [3, 4, 5] if direction == 0 else [0, 1, 2]
    incoming = [to_float(b) - to_float(m) for b, m in zip(belief_s, msg_fs)]
    eta[source] += incoming[:3]
    for (i, j), g in gbp_model.GAUSSIAN_INDEX.items():
        precision[source[i], source[j]] += incoming[g]
        if i != j:
            precision[source[j], source[i]] += incoming[g]
    coupling = precision[np.ix_(destination, source)]
    block = precision[np.ix_(source, source)]
    reduced = precision[np.ix_(destination, destination)] - coupling @ np.linalg.solve(block, coupling.T)
    reduced_eta = eta[destination] - coupling @ np.linalg.solve(block, eta[source])
    return list(reduced_eta) + [reduced[0, 0], reduced[0, 1], reduced[0, 2], reduced[1, 1], reduced[1, 2],
                                reduced[2, 2]]


def test_message_against_float64():
    import make_vectors
    generator = np.random.default_rng(21)
    worst = 0.0
    for index in range(40):
        direction = index % 2
        _, beats, results = make_vectors.random_tile_case(generator, direction)
        belief_s = unpack(beats[0], 9)
        msg_fs = unpack(beats[1], 9)
        factor = unpack(beats[2], 16) + unpack(beats[3], 11)
        new = unpack(results[0], 9)
        expected = schur_reference(factor, belief_s, msg_fs, direction)
        scale = max(abs(v) for v in expected)
        worst = max(worst, max(abs(to_float(n) - e) for n, e in zip(new, expected)) / scale)
    assert worst < 1e-4, worst


def test_direction_is_a_selection():
    generator = random.Random(22)
    for _ in range(20):
        factor = [random_normal_bits(generator, -4, 4) for _ in range(27)]
        moved = list(factor)
        for i in range(6):
            moved[i] = factor[(i + 3) % 6]
            for j in range(i, 6):
                moved[gbp_model.factor_index(i, j)] = factor[gbp_model.factor_index((i + 3) % 6, (j + 3) % 6)]
        gaussians = [[random_normal_bits(generator, -4, 4) for _ in range(9)] for _ in range(3)]
        assert gbp_model.message(gaussians[0], gaussians[1], factor, gaussians[2], 1) == \
            gbp_model.message(gaussians[0], gaussians[1], moved, gaussians[2], 0)


def test_worked_case_in_message():
    f = to_bits
    factor = [PLUS_ZERO] * 27
    factor[0] = f(1.0)
    for (i, j), value in {(0, 0): 2.0, (0, 3): -1.0, (3, 3): 2.0, (1, 1): 1.0, (2, 2): 1.0, (4, 4): 1.0,
                          (5, 5): 1.0}.items():
        factor[gbp_model.factor_index(i, j)] = f(value)
    zero = [PLUS_ZERO] * 9
    new, change = gbp_model.message(zero, zero, factor, zero, 0)
    assert new[0] == f(0.5) and new[3] == f(1.5)
    assert new == [f(0.5), PLUS_ZERO, PLUS_ZERO, f(1.5), PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, ONE]
    assert change == new


# TOP MODEL

def unpack(word, count):
    return [(word >> (32 * i)) & 0xFFFFFFFF for i in range(count)]


def test_package_parameters():
    parameters = top.read_package()
    for name, value in (('SLOT_CYCLES', 6), ('NUM_TILES', 8), ('NUM_POSES', 64), ('NUM_FACTORS', 128),
                        ('OPERAND_MOUTH_STAGES', 1), ('RESULT_MOUTH_STAGES', 1)):
        assert parameters[name] == value
    assert 'SCHED_WINDOW' in parameters and 'INFLIGHT_SLOTS' in parameters
    assert parameters['FP_CANONICAL_NAN'] == CANONICAL_NAN


def test_slot_timing():
    package = top.read_package()
    slot = package['SLOT_CYCLES']
    assert package['OPERAND_MOUTH_STAGES'] == 1 and package['RESULT_MOUTH_STAGES'] == 1
    timing = top.slot_timing(package)
    assert (timing.tile_beat, timing.message_write, timing.belief_write) == (10, 74, 81)
    assert timing.extra == 0 and timing.late == 0
    assert top.store_conflicts(timing, slot) == []
    assert timing.inflight_cycles == 75 and timing.inflight_slots == 13 and timing.history_slots == 14
    assert timing.inflight_slots <= package['INFLIGHT_SLOTS'] and timing.history_slots <= package['INFLIGHT_SLOTS']
    # Every tile latency that the requirements allow keeps the slot free of
    # store conflicts. INFLIGHT_SLOTS covers the tile latencies up to 73 cycles
    # and no longer one.
    for latency in range(package['TILE_INTERVAL'], 97):
        timing = top.slot_timing(dict(package, TILE_LATENCY=latency))
        assert top.store_conflicts(timing, slot) == [], latency
        covered = max(timing.inflight_slots, timing.history_slots) <= package['INFLIGHT_SLOTS']
        assert covered == (latency <= 73), latency


def test_store_conflicts_found():
    package = dict(top.read_package(), TILE_LATENCY=62)
    conflicts = top.store_conflicts(top.slot_timing(package, extra=0), package['SLOT_CYCLES'])
    assert conflicts == [('belief', 'source read', 'destination read', 0),
                         ('message', 'message read', 'message write', 1)]
    assert top.slot_timing(package).extra == 1
    assert top.store_conflicts(top.slot_timing(package), package['SLOT_CYCLES']) == []


def small_factor(scale=1.0):
    f = to_bits
    factor = [f(0.5 * scale)] * 6 + [PLUS_ZERO] * 21
    for i in range(6):
        factor[gbp_model.factor_index(i, i)] = f(2.0 * scale)
    for i in range(3):
        factor[gbp_model.factor_index(i, i + 3)] = f(-1.0 * scale)
    return factor


def test_records_and_framing():
    model = top.TopModel()
    record = top.factor_record(5, 1, 2, small_factor())
    prior = top.prior_record(1, [to_bits(1.0)] * 9)
    model.records_in(record[:2] + prior)
    assert model.records == 1 and not model.factor_valid[5]
    assert model.beliefs[1] == [to_bits(1.0)] * 9
    model.records_in([record[0], record[1], record[3]] + record)
    assert model.records == 2 and model.factor_valid[5] and model.factor_poses[5] == (1, 2)
    model.records_in(top.factor_record(6, 3, 3, small_factor()))
    assert not model.factor_valid[6] and model.records == 3
    model.beat(prior[0] | 3)
    model.beat(prior[1])
    assert model.records == 3 and model.open_kind is None


def test_factor_replacement_folds_out():
    model = top.TopModel()
    model.records_in(top.prior_record(1, [to_bits(4.0)] * 9))
    model.records_in(top.prior_record(2, [to_bits(4.0)] * 9))
    model.records_in(top.factor_record(5, 1, 2, small_factor()))
    model.start()
    before = [list(b) for b in model.beliefs]
    msg_a, msg_b = list(model.messages[10]), list(model.messages[11])
    assert msg_a != [PLUS_ZERO] * 9
    model.records_in(top.factor_record(5, 2, 3, small_factor(2.0)))
    assert model.beliefs[1] == [sub(b, m) for b, m in zip(before[1], msg_a)]
    assert model.beliefs[2] == [sub(b, m) for b, m in zip(before[2], msg_b)]
    assert model.messages[10] == [PLUS_ZERO] * 9 and model.messages[11] == [PLUS_ZERO] * 9
    assert model.factor_poses[5] == (2, 3)


def test_pose_record_clears_messages():
    model = top.TopModel()
    model.records_in(top.prior_record(1, [to_bits(4.0)] * 9))
    model.records_in(top.factor_record(5, 1, 2, small_factor()))
    model.records_in(top.factor_record(6, 3, 2, small_factor()))
    model.start()
    model.records_in(top.pose_record(2, [to_bits(7.0)] * 9))
    assert model.messages[11] == [PLUS_ZERO] * 9 and model.messages[13] == [PLUS_ZERO] * 9
    assert model.messages[10] != [PLUS_ZERO] * 9
    assert model.beliefs[2] == [to_bits(7.0)] * 9


def test_command_waits_for_open_record():
    model = top.TopModel()
    record = top.prior_record(1, [to_bits(1.0)] * 9)
    model.beat(record[0])
    model.write_register(0x04, 3)
    assert model.status() & 0xE == 0xE and not model.dumps
    model.beat(record[1])
    assert model.dumps and model.dumps[0][2] & 0xFFFFFFFF == 1
    assert top.unpack_values(model.dumps[0][2] >> 32, 7) == [to_bits(1.0)] * 7
    assert model.sweeps_done == 1 and model.status() == 1


def test_registers():
    model = top.TopModel()
    assert model.read_register(0x00) == 0x47425031
    assert model.read_register(0x08) == 1
    model.write_register(0x08, 0x12345)
    assert model.read_register(0x08) == 0x2345
    model.write_register(0x00, 5)
    assert model.read_register(0x00) == 0x47425031
    assert model.read_register(0x04) == 0 and model.read_register(0x40) == 0


def check_trace(issues, rows, poses, sweeps, inflight_slots):
    """Independent check of an issue trace: every edge once, no hazard between in-flight messages."""
    sequence = [(sweep, row) for sweep in range(sweeps) for row in rows]
    assert sorted(issue.position for issue in issues) == list(range(len(sequence)))
    slots = [issue.slot for issue in issues]
    assert slots == sorted(set(slots))
    for later in issues:
        factor, _, source, _ = top.edge_poses(later.row, poses)
        for earlier in issues:
            if earlier.slot < later.slot and later.slot - earlier.slot < inflight_slots:
                other_factor, _, _, destination = top.edge_poses(earlier.row, poses)
                assert destination != source and other_factor != factor, (earlier, later)


def test_factor_rule():
    # one factor over two sweeps: only the factor rule keeps row 0 of the second sweep waiting
    issues, idle = top.schedule([0, 1], [(0, 1)], 2, 16, 20)
    assert [(issue.slot, issue.row) for issue in issues] == [(0, 0), (20, 1), (40, 0), (60, 1)]
    check_trace(issues, [0, 1], [(0, 1)], 2, 20)


def test_trace_checker_fails_on_bad_trace():
    poses = [(0, 1), (1, 2)]
    rows = [0, 2, 1, 3]
    bad = [top.Issue(0, 0, 0, 0), top.Issue(1, 1, 0, 2), top.Issue(2, 2, 0, 1), top.Issue(3, 3, 0, 3)]
    try:
        check_trace(bad, rows, poses, 1, 20)
    except AssertionError:
        return
    raise AssertionError('hazard not found')


def delayed_execution(model, issues, inflight_slots):
    """Reads at issue, writes when the message leaves the in-flight set, in issue order."""
    pending = []
    for issue in issues:
        while pending and pending[0][0] + inflight_slots <= issue.slot:
            _, row, destination, new, change = pending.pop(0)
            model.messages[row] = new
            model.beliefs[destination] = gbp_model.fold(model.beliefs[destination], change)
        _, _, _, destination = top.edge_poses(issue.row, model.factor_poses)
        new, change = gbp_model.message(*model.message_inputs(issue.row))
        pending.append((issue.slot, issue.row, destination, new, change))
    for _, row, destination, new, change in pending:
        model.messages[row] = new
        model.beliefs[destination] = gbp_model.fold(model.beliefs[destination], change)


def test_workload_sweep():
    from workload import Workload
    workload = Workload()
    degrees = workload.degrees()
    assert len(workload.factors) == 128 and max(degrees) >= 12
    assert sum(1 for first, second, _ in workload.factors if abs(first - second) == 1) >= 63
    model = top.TopModel()
    for factor, (first, second, values) in enumerate(workload.factors):
        model.records_in(top.factor_record(factor, first, second, values))
    for pose, values in workload.priors:
        model.records_in(top.prior_record(pose, values))
    serial = top.TopModel()
    serial.__dict__.update({key: [list(v) if isinstance(v, list) else v for v in value]
                            if isinstance(value, list) else value for key, value in model.__dict__.items()})
    model.write_register(0x08, 4)
    model.start()
    assert model.sweep_cycles == 1536
    assert model.sweeps_done == 4
    rows = top.edge_order(model.factor_valid, 128)
    check_trace(model.last_issues, rows, model.factor_poses, 4, model.package['INFLIGHT_SLOTS'])
    assert all(slot > model.last_issues[-1].slot - 40 for slot in model.last_idle)
    delayed_execution(serial, model.last_issues, model.package['INFLIGHT_SLOTS'])
    assert serial.beliefs == model.beliefs and serial.messages == model.messages


def test_delayed_execution_detects_hazard():
    from workload import Workload
    workload = Workload()
    model = top.TopModel()
    for factor, (first, second, values) in enumerate(workload.factors):
        model.records_in(top.factor_record(factor, first, second, values))
    for pose, values in workload.priors:
        model.records_in(top.prior_record(pose, values))
    copy = top.TopModel()
    copy.__dict__.update({key: [list(v) if isinstance(v, list) else v for v in value]
                          if isinstance(value, list) else value for key, value in model.__dict__.items()})
    rows = top.edge_order(model.factor_valid, 128)
    # every slot filled in edge order, ignoring the hazards
    issues = [top.Issue(slot, slot, 0, row) for slot, row in enumerate(rows)]
    for issue in issues:
        model.execute(issue.row)
    delayed_execution(copy, issues, model.package['INFLIGHT_SLOTS'])
    assert copy.beliefs != model.beliefs


def test_vectors_are_current():
    import tempfile
    import filecmp
    import make_vectors
    saved = make_vectors.CASES
    with tempfile.TemporaryDirectory() as folder:
        make_vectors.CASES = folder
        try:
            make_vectors.main()
        finally:
            make_vectors.CASES = saved
        names = sorted(os.listdir(folder))
        assert names
        for name in names:
            assert filecmp.cmp(os.path.join(folder, name), os.path.join(saved, name), shallow=False), name


def read_hex(name):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases', name)
    with open(path) as source:
        lines = source.read().splitlines()
    assert lines[0].startswith('// generated by model/make_vectors.py')
    return [int(line, 16) for line in lines if line and not line.startswith('//')]


def test_tile_vectors_recompute():
    count = read_hex('tile_count.hex')[0]
    directions = read_hex('tile_dir.hex')
    operands = read_hex('tile_op.hex')
    results = read_hex('tile_res.hex')
    assert count >= 64 + 16 and len(directions) == count
    assert len(operands) == 5 * count and len(results) == 2 * count
    for index in range(count):
        beats = operands[5 * index:5 * index + 5]
        factor = unpack(beats[2], 16) + unpack(beats[3], 11)
        assert beats[3] >> 384 == 0 and beats[0] >> 288 == 0
        new, change = gbp_model.message(unpack(beats[0], 9), unpack(beats[1], 9), factor, unpack(beats[4], 9),
                                        directions[index])
        assert results[2 * index] == top.pack_values(new, 288)
        assert results[2 * index + 1] == top.pack_values(change, 288)


# RUNNER

def run_all():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith('test_') and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print('FAIL %s' % name)
            traceback.print_exc()
    print('%d passed, %d failed' % (passed, failed))
    return failed == 0


if __name__ == '__main__':
    sys.exit(0 if run_all() else 1)
