import filecmp
import math
import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dtf_model as model
import gen_cases

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
OPEN_CONFIG = model.Config.from_fields(prong_mask=0xFF)


def word(pt, eta=0, phi=0, pid=0, upper=0):
    return model.pack_constituent(pt, eta, phi, pid, upper)


def slots_of(words):
    stored, _ = model.rank([model.unpack_constituent(value) for value in words])
    return model.load(stored)


def clustered(words):
    return model.cluster(slots_of(words))


def dense(words, first=False):
    beats = []
    for last, keep, data in gen_cases.dense_beats(words):
        beats.append(model.Beat(first and not beats, last, keep, data))
    return beats


# REFERENCE ARITHMETIC
# Written apart from the model so that both have to agree on the specification.

def reference_rne(value):
    value = Fraction(value)
    floor = math.floor(value)
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        return floor + 1
    return floor


def reference_wrap(value):
    while value < -512:
        value += 1024
    while value > 511:
        value -= 1024
    return value


def reference_dr2(a, b):
    d_eta = min(abs(a[1] - b[1]), 255)
    d_phi = min(abs(reference_wrap(a[2] - b[2])), 255)
    return d_eta * d_eta + d_phi * d_phi


def reference_distance(pt_a, pt_b, dr2):
    softer = min(pt_a, pt_b)
    square = softer * softer
    exponent = 0
    while square >= 1024:
        square >>= 1
        exponent += 1
    if square * dr2 == 0:
        return (0, 0)
    value = (square * dr2) << exponent
    length = len(bin(square * dr2)) - 2 if square * dr2 else 0
    if length + exponent <= 16:
        return (0, value)
    shift = length + exponent - 16
    return (shift, value >> shift)


def literal_distance(pt_a, pt_b, dr2):
    """The distance formula without its zero-product clause, (e - 16, 0) for a hard pair at dR2 = 0."""
    exponent = 0
    square = min(pt_a, pt_b) ** 2
    while square >= 1024:
        square >>= 1
        exponent += 1
    if dr2 == 0 and exponent > 16:
        return (exponent - 16, 0)
    return reference_distance(pt_a, pt_b, dr2)


def reference_cluster(slots, distance=reference_distance):
    """All pairs searched at every step, ties to the lower pair."""
    live = [(index, list(slot)) for index, slot in enumerate(slots)]
    merges = []
    while len(live) > 2:
        best = None
        for first in range(len(live)):
            for second in range(first + 1, len(live)):
                index_a, a = live[first]
                index_b, b = live[second]
                key = distance(a[0], b[0], reference_dr2(a, b)) + (index_a, index_b)
                if best is None or key < best[0]:
                    best = (key, first, second)
        _, first, second = best
        index_i, a = live[first]
        index_j, b = live[second]
        total = a[0] + b[0]
        if total:
            eta = reference_rne(Fraction(a[0] * a[1] + b[0] * b[1], total))
            phi_j = a[2] + reference_wrap(b[2] - a[2])
            phi = reference_wrap(reference_rne(Fraction(a[0] * a[2] + b[0] * phi_j, total)))
            term = reference_rne(Fraction(a[0] * b[0] * reference_dr2(a, b), 16 * total))
        else:
            eta, phi, term = a[1], a[2], 0
        merged = [min(total, 16383), eta, phi, min(a[3] + b[3] + term, (1 << 24) - 1), a[4] + b[4]]
        live[first] = (index_i, merged)
        del live[second]
        merges.append((index_i, index_j))
    return merges, [(index, tuple(slot)) for index, slot in live]


def random_jet(rng, count):
    eta = rng.randint(-300, 300)
    phi = rng.randint(-512, 511)
    width = rng.choice([3, 10, 40, 200])
    pts = [rng.randint(1, 40) for _ in range(2)] + [rng.randint(0, 16383)]
    return [
        word(
            rng.choice(pts) if rng.random() < 0.4 else rng.randint(0, 600),
            max(-512, min(511, eta + rng.randint(-width, width))),
            model.wrap(phi + rng.randint(-width, width)),
            rng.randrange(8),
        )
        for _ in range(count)
    ]


# DERIVED QUANTITIES

def test_wrap():
    assert [model.wrap(value) for value in (0, 511, 512, -512, -513, 1023, 1024, -1016, 1016)] == [0, 511, -512, -512, 511, -1, 0, 8, -8]


def test_deltas_saturate_and_phi_wraps():
    assert model.delta_eta(-300, 300) == 255
    assert model.delta_eta(-5, 7) == 12
    assert model.delta_phi(508, -508) == 8
    assert model.delta_phi(-512, 0) == 255
    assert model.delta_phi(100, -100) == 200
    assert model.delta_r2(-512, -512, 511, 0) == 2 * 255 * 255
    assert 2 * 255 * 255 < 1 << 17


def test_unpack_ignores_upper_bits_and_maps_charge():
    value = word(12345, -3, -512, 5, (1 << 27) - 1)
    assert model.unpack_constituent(value) == model.Constituent(12345, -3, -512, False)
    charges = [model.unpack_constituent(word(1, 0, 0, pid)).charged for pid in range(8)]
    assert charges == [False, True, True, True, False, False, False, False]


def test_pt2_float_normalized_and_monotonic():
    previous = -1
    for pt in range(1 << 14):
        exponent, mantissa = model.pt2_float(pt)
        assert exponent < 32 and mantissa < 1024
        if exponent:
            assert mantissa >= 512
        assert mantissa << exponent <= pt * pt < (mantissa + 1) << exponent
        value = model.float_value((exponent, mantissa))
        assert value >= previous
        previous = value
    assert model.pt2_float(32) == (1, 512)
    assert model.pt2_float(31) == (0, 961)
    assert model.pt2_float(16383) == (18, 1023)


def test_distance_float_matches_reference_and_orders():
    rng = random.Random(11)
    samples = [(rng.randint(0, 16383), rng.randint(1, 130050)) for _ in range(20000)]
    samples += [(pt, dr2) for pt in (0, 1, 31, 32, 255, 256, 8191, 8192, 16383) for dr2 in (1, 2, 255, 256, 65535, 130050)]
    exact = []
    for pt, dr2 in samples:
        exponent, mantissa = model.pt2_float(pt)
        result = model.distance_float(pt, pt + 5, dr2)
        assert result == reference_distance(pt, pt + 5, dr2)
        distance_exponent, distance_mantissa = result
        assert distance_exponent < 64 and distance_mantissa < 1 << 16
        if distance_exponent:
            assert distance_mantissa >= 1 << 15
        product = (mantissa * dr2) << exponent
        assert distance_mantissa == product >> distance_exponent
        exact.append((product, model.float_value(result)))
    exact.sort()
    for (_, lower), (_, upper) in zip(exact, exact[1:]):
        assert lower <= upper


def test_distance_uses_softer_constituent():
    assert model.distance_float(400, 40, 100) == model.distance_float(40, 40, 100)
    assert model.distance_float(40, 400, 100) == model.distance_float(40, 40, 100)
    assert model.distance_float(0, 16383, 130050) == (0, 0)


def test_distance_of_zero_product_is_zero():
    assert model.pt2_float(8192) == (17, 512)
    assert model.distance_float(8192, 9000, 0) == (0, 0)
    assert model.distance_float(8191, 9000, 0) == (0, 0)
    assert model.distance_float(8192, 9000, 1) > (0, 0)


def test_rne_table():
    cases = {(5, 2): 2, (7, 2): 4, (-5, 2): -2, (-7, 2): -4, (1, 2): 0, (-1, 2): 0, (3, 2): 2, (-3, 2): -2,
             (7, 3): 2, (8, 3): 3, (-7, 3): -2, (-8, 3): -3, (0, 9): 0, (-19, 2): -10, (-21, 2): -10}
    for (numerator, denominator), expected in cases.items():
        assert model.rne(numerator, denominator) == expected


def test_rne_against_fractions():
    rng = random.Random(12)
    for _ in range(20000):
        numerator = rng.randint(-(1 << 26), 1 << 26)
        denominator = rng.randint(1, 1 << 16)
        assert model.rne(numerator, denominator) == reference_rne(Fraction(numerator, denominator))


# LOADING

def test_ranking_is_stable_descending():
    words = [word(10, 1), word(30, 2), word(10, 3), word(30, 4), word(20, 5)]
    stored, truncated = model.rank([model.unpack_constituent(value) for value in words])
    assert [(constituent.pt, constituent.eta) for constituent in stored] == [(30, 2), (30, 4), (20, 5), (10, 1), (10, 3)]
    assert not truncated


def test_slots_is_eleven():
    assert model.SLOTS == 11
    assert len(model.load([])) == 11


def test_truncation_keeps_hardest_and_earliest_ties():
    words = [word(100 + index, index) for index in range(9)]
    words += [word(50, 100 + index) for index in range(4)]
    words.insert(3, word(7, -50))
    stored, truncated = model.rank([model.unpack_constituent(value) for value in words])
    assert truncated
    assert len(stored) == 11
    assert [constituent.eta for constituent in stored[9:]] == [100, 101]
    assert all(constituent.eta != -50 for constituent in stored)

    judgement = model.evaluate_jet(words, OPEN_CONFIG)
    assert judgement.word >> 60 & 1
    assert not model.evaluate_jet(words[:11], OPEN_CONFIG).word >> 60 & 1
    assert model.evaluate_jet(words[:12], OPEN_CONFIG).word >> 60 & 1


@pytest.mark.parametrize("count", [0, 1, 10, 11, 12, 16, 17, 20])
def test_truncated_flag_counts_arrivals(count):
    words = [word(20 + index, 3 * index, 0, 1) for index in range(count)]
    stored, truncated = model.rank([model.unpack_constituent(value) for value in words])
    assert len(stored) == min(count, 11)
    assert truncated == (count > 11)
    assert [constituent.pt for constituent in stored] == sorted((20 + index for index in range(count)), reverse=True)[:11]
    judgement = model.evaluate_jet(words, OPEN_CONFIG)
    assert judgement.truncated == (count > 11)
    assert judgement.subjet_a.prongs + judgement.subjet_b.prongs == min(count, 11)


def test_truncation_tie_goes_to_lane_zero():
    # the twelfth constituent shares the last beat with the eleventh, in lane 1
    words = [word(60, index) for index in range(12)]
    events = model.frame(gen_cases.event_beats([words] + [[] for _ in range(7)]))
    stored, truncated = model.rank([model.unpack_constituent(value) for value in events[0][0].words])
    assert truncated
    assert [constituent.eta for constituent in stored] == list(range(11))


def test_load_sets_prongs_from_charge():
    slots = slots_of([word(50, 0, 0, 1), word(40, 0, 0, 4), word(30, 0, 0, 3)])
    assert [slot.prongs for slot in slots[:3]] == [1, 0, 1]
    assert [slot.q for slot in slots[:3]] == [0, 0, 0]
    assert slots[3:] == [None] * 8


# CLUSTERING

def test_nearest_neighbour_ties_go_to_lower_slot():
    slots = slots_of([word(40, 0), word(40, 10), word(40, 20)])
    assert model.nearest_neighbour(slots, 1)[2] == 0
    _, merges = model.cluster(slots)
    assert merges == [(0, 1)]


def test_pair_selection_takes_lowest_selected_slot():
    # (2, 3) and (0, 1) are equally close, so slot 0 is selected
    slots = slots_of([word(40, 0), word(40, 7), word(40, 100), word(40, 107), word(40, 300)])
    _, merges = model.cluster(slots)
    assert merges[0] == (0, 1)
    assert merges[1] == (2, 3)


def test_review_r1_massive_subjet_mass():
    etas = [0, 22, 44, 300]
    slots, merges = clustered([word(40, eta) for eta in etas])
    assert merges == [(0, 1), (0, 2)]
    subjet = slots[0]
    assert (subjet.pt, subjet.eta, subjet.phi) == (120, 22, 0)
    model_m2 = model.subjet_m2(subjet)

    # small-angle sum over the subjet's constituent pairs, in register units
    members = etas[:3]
    pair_sum = sum(40 * 40 * (a - b) ** 2 for index, a in enumerate(members) for b in members[index + 1:])
    reference = pair_sum / 65536.0
    assert abs(model_m2 - reference) <= 1.0

    # four-vector mass of the same constituents in GeV^2, back in register units
    unit = math.pi / 720
    energy = px = py = pz = 0.0
    for eta in members:
        pt = 40 * 0.25
        energy += pt * math.cosh(eta * unit)
        px += pt
        pz += pt * math.sinh(eta * unit)
    four_vector = (energy * energy - px * px - py * py - pz * pz) / (0.0625 * unit * unit * 65536)
    assert abs(model_m2 - four_vector) <= 0.02 * four_vector + 1

    # merging massless masses only, m_i^2 + m_j^2 + pt_i pt_j dR2, drops terms
    first = 40 * 40 * 22 ** 2
    plain = (first + 80 * 40 * (44 - 11) ** 2) / 65536.0
    assert model_m2 - plain >= 4.0
    assert model_m2 == 70


def test_review_r1_result_word():
    judgement = model.evaluate_jet([word(40, eta) for eta in (0, 22, 44, 300)], OPEN_CONFIG)
    assert (judgement.subjet_a.pt, judgement.subjet_b.pt) == (120, 40)
    assert judgement.pair_m2 == ((160 * 2420 * 16 + 120 * 40 * 255 * 255) >> 16)


@pytest.mark.parametrize("order", [(0, 1), (1, 0)])
def test_review_r2_pair_across_wrap(order):
    pair = [word(40, 0, 508), word(40, 0, -508)]
    words = [pair[order[0]], pair[order[1]], word(40, 60, 300)]
    slots, merges = clustered(words)
    assert merges == [(0, 1)]
    assert (slots[0].pt, slots[0].eta, slots[0].phi) == (80, 0, -512)
    assert slots[0].q == model.rne(40 * 40 * 64, 16 * 80)


def test_phi_centroid_near_wrap_unequal_pt():
    merged = model.merge_slots(model.Slot(30, 0, 510), model.Slot(10, 0, -510))
    assert merged.phi == 511
    merged = model.merge_slots(model.Slot(30, 0, -510), model.Slot(10, 0, 510))
    assert merged.phi == -511


def test_phi_difference_of_half_range_follows_slot_i():
    # wrap(-512 - 0) is -512, so phi_j' is -512 and the centroid -256
    assert model.merge_slots(model.Slot(40, 0, 0), model.Slot(40, 0, -512)).phi == -256
    assert model.merge_slots(model.Slot(40, 0, -512), model.Slot(40, 0, 0)).phi == 256


def test_review_r3_merge_sequence_against_brute_force():
    words = [word(40, eta) for eta in (0, 4, -6, -13)]
    slots, merges = clustered(words)
    assert merges == [(0, 1), (2, 3)]
    reference_merges, reference_slots = reference_cluster([slot.as_tuple() for slot in slots_of(words) if slot])
    assert merges == reference_merges
    assert [(index, slot.as_tuple()) for index, slot in enumerate(slots) if slot] == reference_slots
    assert slots[2].eta == -10


def test_clustering_against_brute_force_on_random_jets():
    rng = random.Random(13)
    zero_rule_used = 0
    for trial in range(500):
        if trial < 400:
            words = random_jet(rng, rng.randint(3, 16))
        else:
            words = gen_cases.coincident_hard_jet(rng) + random_jet(rng, rng.randint(0, 8))
        initial = [slot.as_tuple() for slot in slots_of(words) if slot]
        slots, merges = clustered(words)
        reference_merges, reference_slots = reference_cluster(initial)
        assert merges == reference_merges, trial
        assert [(index, slot.as_tuple()) for index, slot in enumerate(slots) if slot] == reference_slots, trial
        if reference_cluster(initial, literal_distance)[0] != merges:
            zero_rule_used += 1
    assert zero_rule_used >= 20


def test_hard_pair_at_zero_distance_merges_first():
    words = [word(9000, 10, 10), word(8192, 10, 10), word(10, 20, 10)]
    slots, merges = clustered(words)
    assert merges == [(0, 1)]
    assert (slots[0].pt, slots[0].eta, slots[0].phi, slots[0].q) == (model.PT_MAX, 10, 10, 0)
    assert slots[2].pt == 10

    # without the zero-product rule the pair would sort at (1, 0), behind (0, 10000)
    initial = [slot.as_tuple() for slot in slots_of(words) if slot]
    assert literal_distance(9000, 8192, 0) == (1, 0)
    assert model.distance_float(9000, 10, 100) == (0, 10000)
    assert reference_cluster(initial, literal_distance)[0] == [(0, 2)]


def test_merged_centroid_ties_to_even():
    assert model.merge_slots(model.Slot(40, 1, 0), model.Slot(40, 2, 0)).eta == 2
    assert model.merge_slots(model.Slot(40, 2, 0), model.Slot(40, 3, 0)).eta == 2
    assert model.merge_slots(model.Slot(40, -1, 0), model.Slot(40, -2, 0)).eta == -2
    assert model.merge_slots(model.Slot(40, -2, 0), model.Slot(40, -3, 0)).eta == -2
    assert model.merge_slots(model.Slot(40, 0, -3), model.Slot(40, 0, -4)).phi == -4
    assert model.merge_slots(model.Slot(40, 0, 5), model.Slot(40, 0, 6)).phi == 6


def test_centroid_is_rounded_as_whole_value():
    # an offset rounded on its own (eta_i + rne(0.5) = eta_i) would give 7, 5 and -5
    assert model.merge_slots(model.Slot(3, 7, 0), model.Slot(1, 9, 0)).eta == 8
    assert model.merge_slots(model.Slot(3, 5, 0), model.Slot(1, 7, 0)).eta == 6
    assert model.merge_slots(model.Slot(3, -5, 0), model.Slot(1, -7, 0)).eta == -6


def test_pt_sum_saturates_but_centroid_uses_full_sum():
    merged = model.merge_slots(model.Slot(16000, 0, 0), model.Slot(10000, 100, 0))
    assert merged.pt == model.PT_MAX
    assert merged.eta == 38
    slots, merges = clustered([word(16383, 0, 0), word(16383, 2, 0), word(100, 300, 300)])
    assert merges == [(0, 1)]
    assert slots[0].pt == 16383 and slots[0].eta == 1


def test_q_saturates():
    merged = model.merge_slots(model.Slot(8000, -500, -400), model.Slot(8000, 0, 0))
    assert merged.q == model.Q_MAX
    merged = model.merge_slots(model.Slot(100, 0, 0, model.Q_MAX - 10), model.Slot(100, 0, 0, 20))
    assert merged.q == model.Q_MAX


def test_q_term_rounds_to_even():
    # dR2 / 32 with unit pts: 0.25, 0.5, 1.5 and 2.5
    assert model.merge_slots(model.Slot(1, 0, 0), model.Slot(1, 2, 2)).q == 0
    assert model.merge_slots(model.Slot(1, 0, 0), model.Slot(1, 4, 0)).q == 0
    assert model.merge_slots(model.Slot(3, 0, 0, 5), model.Slot(1, 4, 4, 7)).q == 5 + 7 + 2
    assert model.merge_slots(model.Slot(1, 0, 0), model.Slot(1, 8, 4)).q == 2


def test_zero_sum_merge_keeps_slot_i():
    merged = model.merge_slots(model.Slot(0, 5, -7, 3, 1), model.Slot(0, 100, 200, 4, 1))
    assert merged.as_tuple() == (0, 5, -7, 7, 2)
    slots, merges = clustered([word(0, -100, 0, 1), word(0, 0, 300, 0), word(0, 100, -300, 3), word(0, 20, 20, 1)])
    assert merges == [(0, 1), (0, 2)]
    assert slots[0].as_tuple() == (0, -100, 0, 0, 2)
    assert slots[3].as_tuple() == (0, 20, 20, 0, 1)


def test_zero_pt_constituents_merge_first():
    slots, merges = clustered([word(50, 0), word(40, 200), word(0, 100), word(0, -100)])
    assert merges == [(0, 2), (0, 3)]


# TESTS AND RESULT WORD

def test_mass_saturation():
    assert model.subjet_m2(model.Slot(16383, 0, 0, model.Q_MAX)) == model.M2_MAX
    assert model.subjet_m2(model.Slot(1, 0, 0, (1 << 32) // 4096 - 1)) < model.M2_MAX
    assert model.subjet_m2(model.Slot(4096, 0, 0, 1 << 20)) == model.M2_MAX
    assert model.subjet_m2(model.Slot(4096, 0, 0, (1 << 20) - 1)) == model.M2_MAX
    assert model.subjet_m2(model.Slot(4096, 0, 0, (1 << 20) - 2)) == model.M2_MAX - 1
    assert model.pair_m2(model.Slot(16383, -300, 0), model.Slot(16383, 300, 0)) == model.M2_MAX
    assert model.pair_m2(model.Slot(100, 0, 0, 10), model.Slot(50, 3, 4, 20)) == (150 * 30 * 16 + 100 * 50 * 25) >> 16


def test_result_word_fields():
    words = [word(300, 0, 0, 1), word(200, 2, 0, 3), word(150, 1, 1, 2), word(250, 60, 60, 1)]
    judgement = model.evaluate_jet(words, OPEN_CONFIG)
    value = judgement.word
    assert value & 0x3FFF == judgement.subjet_a.pt
    assert value >> 14 & 0x3FFF == judgement.subjet_b.pt
    assert value >> 28 & 0xFFFFF == judgement.pair_m2
    assert value >> 48 & 7 == judgement.subjet_a.prongs == 3
    assert value >> 51 & 7 == judgement.subjet_b.prongs == 1
    assert value >> 54 & 0x3F == 0
    assert value >> 62 & 1 and value >> 63 & 1
    assert judgement.subjet_a.pt == 650 and judgement.subjet_b.pt == 250


def test_prongs_saturate_at_seven():
    words = [word(100, index, 0, 3) for index in range(9)] + [word(100, 200, 0, 1), word(90, 201, 0, 0)]
    judgement = model.evaluate_jet(words, model.Config.from_fields(prong_mask=0x80))
    assert judgement.subjet_a.prongs == 9
    assert judgement.word >> 48 & 7 == 7
    assert judgement.prong_pass_a and not judgement.prong_pass_b


def test_subjet_a_is_harder_and_lower_slot_on_ties():
    judgement = model.evaluate_jet([word(50, 0, 0, 1), word(50, 100, 0, 3)], OPEN_CONFIG)
    assert judgement.subjet_a.eta == 0 and judgement.subjet_a.prongs == 1
    judgement = model.evaluate_jet([word(50, 0, 0, 1), word(60, 100, 0, 3)], OPEN_CONFIG)
    assert judgement.subjet_a.eta == 100


def test_windows_are_inclusive():
    words = [word(300, 0, 0, 1), word(200, 3, 0, 0), word(250, 40, 30, 1)]
    base = model.evaluate_jet(words, OPEN_CONFIG)
    assert base.candidate
    assert (base.subjet_a.pt, base.subjet_b.pt, base.subjet_a.prongs, base.subjet_b.prongs) == (500, 250, 1, 1)
    low = min(base.m2_a, base.m2_b)
    high = max(base.m2_a, base.m2_b)
    assert high > 0
    pair = base.pair_m2
    separation = base.separation
    checks = [
        ({"subjet_mass_min": low}, True), ({"subjet_mass_min": low + 1}, False),
        ({"subjet_mass_max": high}, True), ({"subjet_mass_max": high - 1}, False),
        ({"pair_mass_min": pair}, True), ({"pair_mass_min": pair + 1}, False),
        ({"pair_mass_max": pair}, True), ({"pair_mass_max": pair - 1}, False),
        ({"separation_min": separation}, True), ({"separation_min": separation + 1}, False),
        ({"separation_max": separation}, True), ({"separation_max": separation - 1}, False),
        ({"subjet_pt_min": 250}, True), ({"subjet_pt_min": 251}, False),
        ({"prong_mask": 0x02}, True), ({"prong_mask": 0xFD}, False),
    ]
    for fields, expected in checks:
        fields.setdefault("prong_mask", 0xFF)
        assert model.evaluate_jet(words, model.Config.from_fields(**fields)).candidate == expected, fields


def test_subjets_pass_without_pair_pass():
    words = [word(300, 0, 0, 1), word(250, 40, 30, 1)]
    judgement = model.evaluate_jet(words, model.Config.from_fields(prong_mask=0xFF, separation_max=10))
    assert judgement.subjets_pass and not judgement.candidate


def test_fewer_than_two_subjets():
    assert model.jet_result([], model.Config.from_fields(prong_mask=0xFF)) == 0
    judgement = model.evaluate_jet([word(77, 5, 5, 2)], model.Config.from_fields(prong_mask=0xFF))
    assert judgement.word == 77 | (1 << 48)
    assert not judgement.subjets_pass and not judgement.candidate


def test_config_ignores_bits_above_width():
    config = model.Config([0, 0xFFFFF, 0, 0xFFFFF, 0xE0005, 0xFFFFF, 0xFFF0A, 0xFC010])
    assert (config.separation_min, config.separation_max, config.prong_mask, config.subjet_pt_min) == (5, 0x1FFFF, 0x0A, 0x10)
    assert config.ring_value() & 0xFFFFF == 0
    assert config.ring_value() >> 140 == 0xFC010


# EVENT FRAMING

def test_normal_event_and_lane_order():
    jets = [[word(index + 1, 2 * jet) for index in range(jet)] for jet in range(8)]
    beats = gen_cases.event_beats(jets)
    events = model.frame(beats)
    assert len(events) == 1
    assert [jet.words for jet in events[0]] == jets
    assert not any(jet.framing_error for jet in events[0])


def test_beat_outside_event_is_ignored():
    jets = [[word(10, 1)]] + [[] for _ in range(7)]
    outside = [model.Beat(False, True, 3, (word(5) << 64) | word(6)), model.Beat(False, False, 1, word(7))]
    events = model.frame(outside + gen_cases.event_beats(jets) + outside)
    assert len(events) == 1
    assert events[0][0].words == [word(10, 1)]


def test_first_inside_event_closes_it():
    jets = [[word(1)], [word(2)], [word(3)]]
    beats = gen_cases.event_beats(jets + [[] for _ in range(5)])
    cut = [index for index, beat in enumerate(beats) if beat.last][2] + 1
    beats = beats[:cut]
    beats.append(model.Beat(False, False, 3, word(4) | (word(5) << 64)))
    beats.append(model.Beat(False, False, 1, word(6)))
    following = gen_cases.event_beats([[word(9)]] + [[] for _ in range(7)])
    events = model.frame(beats + following)
    assert len(events) == 2
    closed = events[0]
    assert [jet.words for jet in closed] == [[word(1)], [word(2)], [word(3)], [word(4), word(5), word(6)], [], [], [], []]
    assert [jet.framing_error for jet in closed] == [False] * 3 + [True] * 5
    assert events[1][0].words == [word(9)] and not any(jet.framing_error for jet in events[1])


def test_first_after_jet_end_flags_missing_jets():
    beats = gen_cases.event_beats([[word(1)], [word(2)]] + [[] for _ in range(6)])
    cut = [index for index, beat in enumerate(beats) if beat.last][1] + 1
    events = model.frame(beats[:cut] + gen_cases.event_beats([[] for _ in range(8)]))
    assert [jet.framing_error for jet in events[0]] == [False, False] + [True] * 6
    assert [jet.words for jet in events[0]] == [[word(1)], [word(2)]] + [[]] * 6


def test_first_inside_jet_zero_and_carrying_data():
    beats = [model.Beat(True, False, 1, word(1))]
    beats.append(model.Beat(True, True, 2, word(3) << 64))
    beats += [model.Beat(False, True, 0, 0) for _ in range(7)]
    events = model.frame(beats)
    assert len(events) == 2
    assert events[0][0] == model.Jet([word(1)], True)
    assert all(jet.framing_error for jet in events[0])
    assert events[1][0] == model.Jet([word(3)], False)


def test_empty_beats_and_open_event():
    beats = [model.Beat(True, False, 0, 12345), model.Beat(False, False, 2, word(8) << 64)]
    beats += [model.Beat(False, False, 0, 99), model.Beat(False, True, 0, 77)]
    beats += [model.Beat(False, True, 0, 0) for _ in range(7)]
    beats += [model.Beat(True, True, 3, word(1) | word(2) << 64)]
    events = model.frame(beats)
    assert len(events) == 1
    assert events[0][0].words == [word(8)]
    assert all(jet.words == [] for jet in events[0][1:])


def test_framing_error_clears_candidate_only():
    words = [word(300, 0, 0, 1), word(200, 3, 0, 0), word(250, 40, 30, 1)]
    plain = model.evaluate_jet(words, OPEN_CONFIG)
    flagged = model.evaluate_jet(words, OPEN_CONFIG, framing_error=True)
    assert plain.candidate and not flagged.candidate
    assert flagged.subjets_pass
    assert flagged.word == (plain.word & ~(1 << 63)) | (1 << 61)


def test_truncated_jet_closed_by_framing_error():
    words = [word(10 + index, index) for index in range(18)]
    beats = [model.Beat(True, False, 3, words[0] | words[1] << 64)]
    beats += [model.Beat(False, False, 3, words[index] | words[index + 1] << 64) for index in range(2, 18, 2)]
    beats += gen_cases.event_beats([[] for _ in range(8)])
    results = model.stream_results(beats, OPEN_CONFIG)
    assert len(results) == 16
    assert results[0] >> 60 & 3 == 3
    assert all(value == 1 << 61 for value in results[1:8])
    assert results[8:] == [0] * 8


def test_beat_encoding():
    beat = model.Beat(True, False, 2, (1 << 127) | 5)
    assert model.beat_value(beat) == (1 << 131) | (2 << 128) | (1 << 127) | 5
    assert model.beat_from_value(model.beat_value(beat)) == beat


# VECTOR FILES

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [line for line in lines[1:] if not line.startswith("//")]


def load_case(name, suffix=""):
    base = os.path.join(CASES_DIRECTORY, name)
    beat_lines = read_hex(base + ".beats.hex")
    assert all(len(line) == 33 for line in beat_lines)
    beats = []
    for line in beat_lines:
        value = int(line, 16)
        beats.append(model.Beat(bool(value >> 131 & 1), bool(value >> 130 & 1), value >> 128 & 3, value & ((1 << 128) - 1)))
    config_lines = read_hex(base + ".config%s.hex" % suffix)
    assert len(config_lines) == 8 and all(len(line) == 5 for line in config_lines)
    results = read_hex(base + ".results%s.hex" % suffix)
    assert all(len(line) == 16 for line in results)
    meta = [int(line, 16) for line in read_hex(base + ".meta.hex")]
    return beats, model.Config([int(line, 16) for line in config_lines]), [int(line, 16) for line in results], meta


CASE_NAMES = ("workload", "partial", "random", "review", "framing", "config", "resets", "close")


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_agree_with_model(name):
    suffixes = ["", "_b"] if name == "config" else [""]
    for suffix in suffixes:
        beats, config, results, meta = load_case(name, suffix)
        events = model.frame(beats)
        assert meta == [len(beats), len(events), 8 * len(events)]
        assert model.stream_results(beats, config) == results
        assert all(value >> 54 & 0x3F == 0 for value in results)
    with open(os.path.join(CASES_DIRECTORY, name + ".beats.hex")) as handle:
        markers = [line for line in handle.read().splitlines() if line.startswith("// event")]
    assert markers == ["// event %d" % index for index in range(meta[1])]


def generated_here(name):
    if not name.endswith(".hex"):
        return False
    with open(os.path.join(CASES_DIRECTORY, name)) as handle:
        return handle.readline().startswith("// generated by model/gen_cases.py")


def test_case_files_are_up_to_date(tmp_path):
    gen_cases_main = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
    import subprocess

    subprocess.run([sys.executable, gen_cases_main, "--output", str(tmp_path)], check=True)
    generated = sorted(os.listdir(tmp_path))
    committed = sorted(name for name in os.listdir(CASES_DIRECTORY) if generated_here(name))
    assert generated == committed
    _, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES_DIRECTORY, generated, shallow=False)
    assert mismatch == [] and errors == []
    total = sum(os.path.getsize(os.path.join(CASES_DIRECTORY, name)) for name in committed)
    assert total < 2 * 1024 * 1024


def case_judgements(name, suffix=""):
    beats, config, _, _ = load_case(name, suffix)
    return model.frame(beats), gen_cases.judge_events(model.frame(beats), config)


def test_workload_case_content():
    events, judged = case_judgements("workload")
    assert len(events) == 16
    assert all(len(jet.words) == 16 for event in events for jet in event)
    flat = [judgement for event in judged for judgement in event]
    assert all(judgement.truncated for judgement in flat)
    candidates = sum(judgement.candidate for judgement in flat)
    assert 0.2 * len(flat) <= candidates <= 0.6 * len(flat)
    for test in ("subjet_mass", "subjet_pt", "prongs", "pair_mass", "separation"):
        assert any(gen_cases.failed_tests(judgement) == {test} for judgement in flat), test


def test_partial_case_content():
    events, judged = case_judgements("partial")
    assert len(events) == 12
    for event in events:
        assert [len(jet.words) for jet in event] == [8, 8, 0, 0, 0, 0, 0, 0]
    assert any(judgement.candidate for event in judged for judgement in event)


def test_config_case_content():
    events, judged_a = case_judgements("config")
    _, judged_b = case_judgements("config", "_b")
    _, config_a, _, _ = load_case("config")
    _, config_b, _, _ = load_case("config", "_b")
    assert all(value_a != value_b for value_a, value_b in zip(config_a.registers, config_b.registers))
    fields = ("subjet_mass_min", "subjet_mass_max", "pair_mass_min", "pair_mass_max", "separation_min", "separation_max", "prong_mask", "subjet_pt_min")
    assert all(getattr(config_a, field) != getattr(config_b, field) for field in fields)
    assert (config_a.subjet_mass_min, config_a.subjet_mass_max, config_b.subjet_mass_min, config_b.subjet_mass_max) == (40, 80, 90, 130)
    assert all(len(jet.words) == 16 for event in events for jet in event)

    flat_a = [judgement for event in judged_a for judgement in event]
    flat_b = [judgement for event in judged_b for judgement in event]
    for flat in (flat_a, flat_b):
        assert all(judgement.truncated for judgement in flat)
        assert 0.2 * len(flat) <= sum(judgement.candidate for judgement in flat) <= 0.6 * len(flat)
        for test in ("subjet_mass", "subjet_pt", "prongs", "pair_mass", "separation"):
            assert any(gen_cases.failed_tests(judgement) == {test} for judgement in flat), test
    candidate_changes = sum(a.candidate != b.candidate for a, b in zip(flat_a, flat_b))
    subjet_changes = sum(a.subjets_pass != b.subjets_pass for a, b in zip(flat_a, flat_b))
    assert candidate_changes >= 32 and subjet_changes >= 32
    assert any(a.candidate and not b.candidate for a, b in zip(flat_a, flat_b))
    assert any(b.candidate and not a.candidate for a, b in zip(flat_a, flat_b))

    # a window mixed from both, [40, 130], passes jets that neither passes
    for mixed_fields in ({"subjet_mass_min": 40, "subjet_mass_max": 130},):
        registers = list(config_a.registers)
        registers[0] = mixed_fields["subjet_mass_min"]
        registers[1] = mixed_fields["subjet_mass_max"]
        mixed = model.Config(registers)
        mixed_b = model.Config(list(registers[:2]) + list(config_b.registers[2:]))
        found = 0
        for event in events:
            for jet in event:
                judgement_a = model.evaluate_jet(jet.words, config_a)
                judgement_b = model.evaluate_jet(jet.words, config_b)
                if judgement_a.candidate or judgement_b.candidate:
                    continue
                if model.evaluate_jet(jet.words, mixed).candidate and model.evaluate_jet(jet.words, mixed_b).candidate:
                    found += 1
        assert found >= 8


def test_random_case_coverage():
    events, _ = case_judgements("random")
    beats, config, _, _ = load_case("random")
    seen = set()
    assert 20 <= len(events) <= 30
    assert any(beat.keep == 2 for beat in beats)
    assert any(beat.keep == 0 and not beat.last for beat in beats)
    for event in events:
        for jet in event:
            constituents = [model.unpack_constituent(value) for value in jet.words]
            stored, truncated = model.rank(constituents)
            if truncated:
                seen.add("truncated")
                cut = stored[-1].pt
                if sum(constituent.pt == cut for constituent in constituents) > sum(constituent.pt == cut for constituent in stored):
                    seen.add("tie at truncation")
            pts = [constituent.pt for constituent in stored]
            if len(set(pts)) < len(pts):
                seen.add("pt ties")
            seen.add("size %d" % min(len(jet.words), 3))
            if len(jet.words) in (model.SLOTS, model.SLOTS + 1):
                seen.add("size %d" % len(jet.words))
            states = []
            slots, merges = model.cluster(model.load(stored), states)
            for state, (i, j) in zip(states, merges):
                slot_i, slot_j = state[i], state[j]
                total = slot_i.pt + slot_j.pt
                if total == 0:
                    seen.add("zero sum")
                if total > model.PT_MAX:
                    seen.add("pt sum saturates")
                if abs(slot_i.phi - slot_j.phi) > 512:
                    seen.add("merge across wrap")
                term = model.rne(slot_i.pt * slot_j.pt * model.slot_dr2(slot_i, slot_j), 16 * total) if total else 0
                if slot_i.q + slot_j.q + term > model.Q_MAX:
                    seen.add("q saturates")
                keys = sorted(model.slot_distance(state[a], state[b]) for a in range(len(state)) for b in range(a + 1, len(state)) if state[a] and state[b])
                if len(keys) > 1 and keys[0] == keys[1]:
                    seen.add("distance tie")
            if any(
                model.slot_dr2(state[a], state[b]) == 0 and min(state[a].pt, state[b].pt) >= 8192
                for state in states
                for a in range(len(state))
                for b in range(a + 1, len(state))
                if state[a] and state[b]
            ):
                initial = [slot.as_tuple() for slot in model.load(stored) if slot]
                literal_merges, literal_slots = reference_cluster(initial, literal_distance)
                if literal_merges != merges:
                    seen.add("zero distance sets merge order")
                    literal_judgement = model.judge([model.Slot(*slot) for _, slot in literal_slots], config, truncated)
                    if literal_judgement.word != model.judge(slots, config, truncated).word:
                        seen.add("zero distance sets result")
            valid = [slot for slot in slots if slot]
            if any(model.subjet_m2(slot) == model.M2_MAX for slot in valid):
                seen.add("subjet mass saturates")
            if len(valid) == 2 and model.pair_m2(*valid) == model.M2_MAX:
                seen.add("pair mass saturates")
    expected = {"truncated", "tie at truncation", "pt ties", "size 0", "size 1", "size 2", "size 3", "size 11", "size 12", "zero sum",
                "pt sum saturates", "merge across wrap", "q saturates", "distance tie", "subjet mass saturates", "pair mass saturates",
                "zero distance sets merge order", "zero distance sets result"}
    assert expected <= seen, expected - seen
    assert any(len(jet.words) > 16 for event in events for jet in event)


def keyed_cluster(slots, neighbour_key, select_key):
    """Merging with the neighbour and pair searches ordered by other keys than (de, dm, index)."""
    slots = list(slots)
    while sum(slot is not None for slot in slots) > 2:
        live = [index for index, slot in enumerate(slots) if slot is not None]
        nearest = {}
        for a in live:
            nearest[a] = min((neighbour_key(*reference_distance(slots[a].pt, slots[b].pt, model.slot_dr2(slots[a], slots[b])), b), b)
                             for b in live if b != a)
        i = min(live, key=lambda a: select_key(*model.slot_distance(slots[a], slots[nearest[a][1]]), a))
        j = nearest[i][1]
        slots[min(i, j)] = model.merge_slots(slots[i], slots[j])
        slots[max(i, j)] = None
    return slots


TIE_KEYS = {
    "lower": lambda de, dm, index: (de, dm, index),
    "higher": lambda de, dm, index: (de, dm, -index),
    "blind": lambda de, dm, index: (de, dm >> 1, index),
}


def test_random_case_has_tie_break_jets():
    events, _ = case_judgements("random")
    _, config, _, _ = load_case("random")
    lower = TIE_KEYS["lower"]
    seen = set()
    for event in events:
        for jet in event:
            stored, truncated = model.rank([model.unpack_constituent(value) for value in jet.words])
            initial = model.load(stored)
            word = model.judge(model.cluster(initial)[0], config, truncated).word
            assert model.judge(keyed_cluster(initial, lower, lower), config, truncated).word == word
            if model.judge(keyed_cluster(initial, TIE_KEYS["higher"], lower), config, truncated).word != word:
                seen.add("neighbour tie")
            if model.judge(keyed_cluster(initial, lower, TIE_KEYS["higher"]), config, truncated).word != word:
                seen.add("selection tie")
            if model.judge(keyed_cluster(initial, lower, TIE_KEYS["blind"]), config, truncated).word != word:
                seen.add("selection last bit")
                states = []
                model.cluster(initial, states)
                exponents = {model.slot_distance(state[a], state[b])[0] for state in states
                             for a in range(len(state)) for b in range(a + 1, len(state)) if state[a] and state[b]}
                if max(exponents) > 0:
                    seen.add("selection last bit after truncation")
    assert seen == {"neighbour tie", "selection tie", "selection last bit", "selection last bit after truncation"}, seen


def test_framing_case_content():
    events, _ = case_judgements("framing")
    beats, _, results, _ = load_case("framing")
    flags = [[jet.framing_error for jet in event] for event in events]
    assert [False] * 3 + [True] * 5 in flags
    assert all(not any(flag) for flag in flags[-2:])
    closed = events[flags.index([False] * 3 + [True] * 5)]
    assert len(closed[3].words) > 0

    # beats outside any event
    inside = False
    jets = 0
    outside = 0
    for beat in beats:
        if beat.first:
            inside, jets = True, 0
        elif not inside:
            outside += 1
        if inside and beat.last:
            jets += 1
            inside = jets < 8
    assert outside >= 1
    assert any(all(len(jet.words) == 0 for jet in event[1:]) for event in events)
    assert sum(value >> 61 & 1 for value in results) >= 8


def test_close_and_review_case_content():
    events, _ = case_judgements("close")
    assert len(events) == 3
    assert [len(jet.words) for jet in events[0]] == [16] + [0] * 7
    assert all(0 < len(jet.words) <= 4 for event in events[1:] for jet in event)

    events, _ = case_judgements("review")
    words = [jet.words for event in events for jet in event]
    r1 = sorted(word(40, eta) for eta in (0, 22, 44, 300))
    r3 = sorted(word(40, eta) for eta in (0, 4, -6, -13))
    assert any(sorted(jet) == r1 for jet in words)
    assert any(sorted(jet) == r3 for jet in words)
    across = [jet for jet in words if word(40, 0, 508) in jet and word(40, 0, -508) in jet]
    assert len(across) >= 3 and all(len(jet) >= 3 for jet in across)
    pair = {model.unpack_constituent(word(40, 0, 508)), model.unpack_constituent(word(40, 0, -508))}
    for jet in across:
        stored, _ = model.rank([model.unpack_constituent(value) for value in jet])
        assert pair <= set(stored)
    assert any(len(jet) > model.SLOTS for jet in across)
    for jet in across:
        if len(jet) == 3:
            slots, merges = clustered(jet)
            assert merges == [(0, 1)] and slots[0].phi == -512
    assert any(len(jet) == 3 for jet in across)
