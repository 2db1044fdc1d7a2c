from collections import namedtuple

SLOTS = 11
JETS = 8

PT_MAX = (1 << 14) - 1
Q_MAX = (1 << 24) - 1
M2_MAX = (1 << 20) - 1
DELTA_MAX = 255
LANE_MASK = (1 << 64) - 1

CHARGED_IDS = (1, 2, 3)

# CONFIGURATION REGISTERS

REGISTER_NAMES = (
    "SUBJET_MASS_MIN",
    "SUBJET_MASS_MAX",
    "PAIR_MASS_MIN",
    "PAIR_MASS_MAX",
    "SEPARATION_MIN",
    "SEPARATION_MAX",
    "PRONG_MASK",
    "SUBJET_PT_MIN",
)
REGISTER_WIDTHS = (20, 20, 20, 20, 17, 17, 8, 14)
REGISTER_DEFAULTS = (0x00000, 0xFFFFF, 0x00000, 0xFFFFF, 0x00000, 0x1FFFF, 0x0A, 0x0000)


class Config:
    """The eight registers as the tiles see them."""

    def __init__(self, registers=REGISTER_DEFAULTS):
        registers = tuple(registers)
        if len(registers) != len(REGISTER_NAMES):
            raise ValueError("a configuration has eight registers")
        for value in registers:
            if not 0 <= value < (1 << 20):
                raise ValueError("a register holds 20 bits")
        self.registers = registers

        # bits above a register's width are ignored by the tiles
        fields = [value & ((1 << width) - 1) for value, width in zip(registers, REGISTER_WIDTHS)]
        (
            self.subjet_mass_min,
            self.subjet_mass_max,
            self.pair_mass_min,
            self.pair_mass_max,
            self.separation_min,
            self.separation_max,
            self.prong_mask,
            self.subjet_pt_min,
        ) = fields

    @classmethod
    def from_fields(cls, **fields):
        registers = list(REGISTER_DEFAULTS)
        for name, value in fields.items():
            registers[REGISTER_NAMES.index(name.upper())] = value
        return cls(registers)

    def ring_value(self):
        value = 0
        for address, register in enumerate(self.registers):
            value |= register << (20 * address)
        return value


# DERIVED QUANTITIES

def bitlen(value):
    if value < 0:
        raise ValueError("bitlen of a negative value")
    return value.bit_length()


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap(value):
    return ((value + 512) % 1024) - 512


def delta_eta(eta_a, eta_b):
    return min(abs(eta_a - eta_b), DELTA_MAX)


def delta_phi(phi_a, phi_b):
    return min(abs(wrap(phi_a - phi_b)), DELTA_MAX)


def delta_r2(eta_a, phi_a, eta_b, phi_b):
    return delta_eta(eta_a, eta_b) ** 2 + delta_phi(phi_a, phi_b) ** 2


def pt2_float(pt):
    square = pt * pt
    if bitlen(square) <= 10:
        return (0, square)
    exponent = bitlen(square) - 10
    return (exponent, square >> exponent)


def distance_float(pt_a, pt_b, dr2):
    """Distance of two slots as (de, dm), from the softer one's pT^2 float."""
    exponent, mantissa = pt2_float(min(pt_a, pt_b))
    product = mantissa * dr2
    if product == 0:
        return (0, 0)
    length = bitlen(product) + exponent
    if length <= 16:
        return (0, product << exponent)
    distance_exponent = length - 16
    return (distance_exponent, (product << exponent) >> distance_exponent)


def float_value(pair):
    """(de, dm) or (e, m) read as one unsigned number, mantissa in the low 16 bits."""
    exponent, mantissa = pair
    return (exponent << 16) | mantissa


def rne(numerator, denominator):
    """numerator / denominator rounded to the nearest integer, ties to even."""
    if denominator <= 0:
        raise ValueError("rne needs a positive denominator")
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


# CONSTITUENTS

Constituent = namedtuple("Constituent", "pt eta phi charged")


def unpack_constituent(word):
    pt = word & 0x3FFF
    eta = to_signed(word >> 14, 10)
    phi = to_signed(word >> 24, 10)
    pid = (word >> 34) & 0x7
    return Constituent(pt, eta, phi, pid in CHARGED_IDS)


def pack_constituent(pt, eta, phi, pid, upper=0):
    if not 0 <= pt <= PT_MAX:
        raise ValueError("pt out of range")
    if not -512 <= eta <= 511 or not -512 <= phi <= 511:
        raise ValueError("angle out of range")
    if not 0 <= pid <= 7 or not 0 <= upper < (1 << 27):
        raise ValueError("pid or upper bits out of range")
    return pt | ((eta & 0x3FF) << 14) | ((phi & 0x3FF) << 24) | (pid << 34) | (upper << 37)


def rank(constituents):
    """Stable ranking by descending pt, keeping the SLOTS hardest."""
    ordered = sorted(constituents, key=lambda constituent: -constituent.pt)
    return ordered[:SLOTS], len(constituents) > SLOTS


# CLUSTERING

class Slot:
    __slots__ = ("pt", "eta", "phi", "q", "prongs")

    def __init__(self, pt, eta, phi, q=0, prongs=0):
        self.pt = pt
        self.eta = eta
        self.phi = phi
        self.q = q
        self.prongs = prongs

    def as_tuple(self):
        return (self.pt, self.eta, self.phi, self.q, self.prongs)

    def __repr__(self):
        return "Slot(pt=%d, eta=%d, phi=%d, q=%d, prongs=%d)" % self.as_tuple()


def load(stored):
    slots = [None] * SLOTS
    for index, constituent in enumerate(stored[:SLOTS]):
        slots[index] = Slot(constituent.pt, constituent.eta, constituent.phi, 0, int(constituent.charged))
    return slots


def slot_dr2(slot_a, slot_b):
    return delta_r2(slot_a.eta, slot_a.phi, slot_b.eta, slot_b.phi)


def slot_distance(slot_a, slot_b):
    return distance_float(slot_a.pt, slot_b.pt, slot_dr2(slot_a, slot_b))


def nearest_neighbour(slots, index):
    """(de, dm, b), least over every other valid slot b, or None."""
    best = None
    for other, slot in enumerate(slots):
        if other == index or slot is None:
            continue
        key = slot_distance(slots[index], slot) + (other,)
        if best is None or key < best:
            best = key
    return best


def merge_slots(slot_i, slot_j):
    total = slot_i.pt + slot_j.pt
    if total == 0:
        eta = slot_i.eta
        phi = slot_i.phi
        q_term = 0
    else:
        eta = rne(slot_i.pt * slot_i.eta + slot_j.pt * slot_j.eta, total)
        phi_j = slot_i.phi + wrap(slot_j.phi - slot_i.phi)
        phi = wrap(rne(slot_i.pt * slot_i.phi + slot_j.pt * phi_j, total))
        q_term = rne(slot_i.pt * slot_j.pt * slot_dr2(slot_i, slot_j), 16 * total)
    return Slot(
        min(total, PT_MAX),
        eta,
        phi,
        min(slot_i.q + slot_j.q + q_term, Q_MAX),
        slot_i.prongs + slot_j.prongs,
    )


def cluster(slots, states=None):
    """Merge until at most two slots are valid. Returns the slots and the (i, j) of every merge.

    When states is a list, the slot contents before every merge and at the end are appended to it.
    """
    slots = list(slots)
    merges = []
    while True:
        if states is not None:
            states.append(list(slots))
        if sum(slot is not None for slot in slots) <= 2:
            break
        neighbours = [None if slot is None else nearest_neighbour(slots, index) for index, slot in enumerate(slots)]

        # pair selection
        best = None
        for index, neighbour in enumerate(neighbours):
            if neighbour is None:
                continue
            key = (neighbour[0], neighbour[1], index)
            if best is None or key < best:
                best = key
        i = best[2]
        j = neighbours[i][2]

        merged = merge_slots(slots[i], slots[j])
        slots[min(i, j)] = merged
        slots[max(i, j)] = None
        merges.append((i, j))
    return slots, merges


# TESTS AND RESULT WORD

def subjet_m2(slot):
    return min((slot.pt * slot.q) >> 12, M2_MAX)


def pair_m2(slot_a, slot_b):
    value = (slot_a.pt + slot_b.pt) * (slot_a.q + slot_b.q) * 16 + slot_a.pt * slot_b.pt * slot_dr2(slot_a, slot_b)
    return min(value >> 16, M2_MAX)


Judgement = namedtuple(
    "Judgement",
    "subjet_a subjet_b subjets pair_m2 separation m2_a m2_b "
    "mass_pass_a mass_pass_b pt_pass_a pt_pass_b prong_pass_a prong_pass_b "
    "pass_a pass_b pair_mass_pass separation_pass pair_pass "
    "truncated framing_error subjets_pass candidate word",
)


def subjet_checks(slot, config):
    m2 = subjet_m2(slot)
    mass_pass = config.subjet_mass_min <= m2 <= config.subjet_mass_max
    pt_pass = slot.pt >= config.subjet_pt_min
    prong_pass = bool((config.prong_mask >> min(slot.prongs, 7)) & 1)
    return m2, mass_pass, pt_pass, prong_pass


# merge_interval (bits 59:54) is measured by the tile and stays 0 here
def judge(slots, config, truncated=False, framing_error=False):
    valid = sorted((slot for slot in slots if slot is not None), key=lambda slot: -slot.pt)
    empty = Slot(0, 0, 0, 0, 0)
    subjet_a = valid[0] if len(valid) > 0 else empty
    subjet_b = valid[1] if len(valid) > 1 else empty

    m2_a, mass_pass_a, pt_pass_a, prong_pass_a = subjet_checks(subjet_a, config)
    m2_b, mass_pass_b, pt_pass_b, prong_pass_b = subjet_checks(subjet_b, config)
    pass_a = mass_pass_a and pt_pass_a and prong_pass_a
    pass_b = mass_pass_b and pt_pass_b and prong_pass_b

    if len(valid) == 2:
        pair = pair_m2(subjet_a, subjet_b)
        separation = slot_dr2(subjet_a, subjet_b)
    else:
        pair = 0
        separation = 0
    pair_mass_pass = config.pair_mass_min <= pair <= config.pair_mass_max
    separation_pass = config.separation_min <= separation <= config.separation_max
    pair_pass = pair_mass_pass and separation_pass

    subjets_pass = len(valid) == 2 and pass_a and pass_b
    candidate = subjets_pass and pair_pass and not framing_error

    word = (
        subjet_a.pt
        | (subjet_b.pt << 14)
        | (pair << 28)
        | (min(subjet_a.prongs, 7) << 48)
        | (min(subjet_b.prongs, 7) << 51)
        | (int(bool(truncated)) << 60)
        | (int(bool(framing_error)) << 61)
        | (int(subjets_pass) << 62)
        | (int(candidate) << 63)
    )
    return Judgement(
        subjet_a, subjet_b, len(valid), pair, separation, m2_a, m2_b,
        mass_pass_a, mass_pass_b, pt_pass_a, pt_pass_b, prong_pass_a, prong_pass_b,
        pass_a, pass_b, pair_mass_pass, separation_pass, pair_pass,
        bool(truncated), bool(framing_error), subjets_pass, candidate, word,
    )


def evaluate_jet(words, config, framing_error=False):
    """Judgement of one jet from its lane words in arrival order."""
    stored, truncated = rank([unpack_constituent(word) for word in words])
    slots, _ = cluster(load(stored))
    return judge(slots, config, truncated, framing_error)


def jet_result(words, config, framing_error=False):
    return evaluate_jet(words, config, framing_error).word


# EVENT FRAMING

Beat = namedtuple("Beat", "first last keep data")
Jet = namedtuple("Jet", "words framing_error")


def beat_value(beat):
    return (int(beat.first) << 131) | (int(beat.last) << 130) | (beat.keep << 128) | beat.data


def beat_from_value(value):
    return Beat(bool(value >> 131 & 1), bool(value >> 130 & 1), (value >> 128) & 3, value & ((1 << 128) - 1))


def frame(beats):
    """Events formed by the input unit, each a list of eight Jet.

    An event still open at the end of the stream is not formed.
    """
    events = []
    jets = None
    for beat in beats:
        if beat.first:
            if jets is not None:
                # close the open event, jet in progress and missing jets flagged
                open_index = len(jets) - 1
                jets = [
                    Jet(words, index >= open_index)
                    for index, (words, _) in enumerate(jets)
                ]
                while len(jets) < JETS:
                    jets.append(Jet([], True))
                events.append(jets)
            jets = [Jet([], False)]
        elif jets is None:
            continue

        for lane in range(2):
            if (beat.keep >> lane) & 1:
                jets[-1].words.append((beat.data >> (64 * lane)) & LANE_MASK)

        if beat.last:
            if len(jets) == JETS:
                events.append(jets)
                jets = None
            else:
                jets.append(Jet([], False))
    return events


def event_results(event, config):
    return [jet_result(jet.words, config, jet.framing_error) for jet in event]


def stream_results(beats, config):
    words = []
    for event in frame(beats):
        words.extend(event_results(event, config))
    return words
