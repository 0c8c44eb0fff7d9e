from dataclasses import dataclass, field

# PLANES AND SIZES
PLANES = 8
PRECISION = (0, 1, 6, 7)
STEREO = (2, 3, 4, 5)
ROADS = 1024
BANKS = 16
STRIPS = 8192
MAX_AGE = 5                    # a byte takes part up to this age
AGED_AT_ISSUE = 3              # an entry this old at issue is dropped
RECIPROCAL = {1: 256, 2: 128, 3: 85, 4: 64}
LATE_LANE_LIMIT = 2            # a track's delays stay up to here, or start at the next batch
NEXT_BATCH_DELAY = 6           # delays from this many half-periods on form their own batch

# RING
ID_VALUE = 0x45554D31
CMD_REG_WRITE = 0x01
CMD_REG_READ = 0x02
CMD_CONST_WRITE = 0x03
CMD_CONST_READ = 0x04
STATUS_OK = 0x00
STATUS_NOT_READY = 0x01
STATUS_BAD = 0x02

REGISTERS = {
    0x000: ("ID", "ro", ID_VALUE),
    0x001: ("CONTROL", "rw", 0),
    0x002: ("STATUS", "ro", None),
    0x003: ("CROSSING", "ro", 0),
    **{0x010 + n: (f"FRAME_ERRORS{n}", "ro", 0) for n in range(4)},
    **{0x014 + n: (f"FIFO_OVERFLOWS{n}", "ro", 0) for n in range(4)},
    **{0x018 + p: (f"STAMP_DROPS{p}", "ro", 0) for p in range(8)},
    0x020: ("HITS_ACCEPTED", "ro", 0),
    0x021: ("UPDATES_WRITTEN", "ro", 0),
    0x022: ("AGED_DROPS", "ro", 0),
    0x023: ("CANDIDATES_SENT", "ro", 0),
    0x024: ("CANDIDATES_DISCARDED", "ro", 0),
    0x025: ("DRAIN_DROPS", "ro", 0),
    0x026: ("CANDIDATES_DROPPED", "ro", 0),
}
CONTROL_MASK = 0x3F03

# HIT FLAGS (low byte of a hits.mem line)
FLAG_LATE = 0x01               # sent one crossing late, with its own stamp
FLAG_STALE = 0x02              # sent with the stamp of two crossings earlier


class ModelAmbiguity(Exception):
    """The outcome depends on timing that the model does not follow."""


# LANE WORDS
def encode_lane_word(valid, strip, stamp):
    return ((valid & 1) << 19) | ((strip & 0x1FFF) << 6) | (stamp & 0x3F)


def decode_lane_word(word):
    return (word >> 19) & 1, (word >> 6) & 0x1FFF, word & 0x3F


def lane_of_plane(plane):
    return plane // 2


def frame_bit(plane):
    return 1 if plane % 2 == 0 else 0


# ROAD MAPPING
def road_updates(strip):
    """(road, offset) pairs that one strip writes."""
    updates = [(strip >> 3, strip & 7)]
    if strip >= 8:
        updates.append(((strip >> 3) - 1, (strip & 7) + 8))
    return updates


def bank_of(road):
    return road & 0xF


def row_of(road):
    return road >> 4


def adjacent_roads(road):
    return [r for r in (road - 1, road + 1) if 0 <= r < ROADS]


# STAMPS
def signed4(value):
    value &= 0xF
    return value - 16 if value & 0x8 else value


def stored_age(now, crossing):
    """Age in crossings as the 4-bit age arithmetic sees it."""
    return (now - crossing) & 0xF


# WINDOW TEST
@dataclass(frozen=True)
class Byte:
    crossing: int
    offset: int


def window_test(word, issued, window, now):
    """Strength and plane mask of one road word for issued stamp `issued`.

    `word` maps a plane to its Byte. `now` is the crossing at the test.
    """
    taking_part = {}
    for plane, byte in word.items():
        if 0 <= now - byte.crossing <= MAX_AGE:
            taking_part[plane] = signed4(byte.crossing - issued)
    strength = 0
    mask = 0
    for k in range(window):
        members = [p for p, d in taking_part.items() if k - window + 1 <= d <= k]
        precision = sum(1 for p in members if p in PRECISION)
        stereo = sum(1 for p in members if p in STEREO)
        if precision >= 3 and stereo >= 2 and len(members) > strength:
            strength = len(members)
            mask = sum(1 << p for p in members)
    return strength, mask


# CANDIDATES
@dataclass
class Candidate:
    road: int
    stamp: int                 # 6-bit crossing field
    issued: int                # issued stamp, as a crossing number
    mask: int
    strength: int
    offsets: dict = field(default_factory=dict)


def mean16(offsets):
    if not offsets:
        return 0
    return (sum(offsets) * RECIPROCAL[len(offsets)]) >> 4


def constant_fields(word):
    return {
        "base_pos": word & 0xFFFF,
        "base_second": (word >> 16) & 0xFFFF,
        "inv_lever_all": (word >> 32) & 0xFF,
        "inv_lever_inner3": (word >> 40) & 0xFF,
        "inv_lever_outer3": (word >> 48) & 0xFF,
    }


def make_constant(base_pos=0, base_second=0, lever_all=0, lever_inner3=0,
                  lever_outer3=0, reserved=0):
    return ((base_pos & 0xFFFF) | ((base_second & 0xFFFF) << 16)
            | ((lever_all & 0xFF) << 32) | ((lever_inner3 & 0xFF) << 40)
            | ((lever_outer3 & 0xFF) << 48) | ((reserved & 0xFF) << 56))


def fit(candidate, constant_word):
    """Position, slope and second coordinate as they leave the block."""
    fields = constant_fields(constant_word)
    present = [p for p in range(PLANES) if candidate.mask >> p & 1]

    def offsets_of(planes):
        return [candidate.offsets[p] for p in planes if p in present]

    position = (fields["base_pos"] + mean16(offsets_of(PRECISION))) & 0xFFFF

    if not all(p in present for p in (0, 1)):
        lever = fields["inv_lever_inner3"]
    elif not all(p in present for p in (6, 7)):
        lever = fields["inv_lever_outer3"]
    else:
        lever = fields["inv_lever_all"]
    difference = mean16(offsets_of((6, 7))) - mean16(offsets_of((0, 1)))
    slope = ((difference * lever) >> 4) & 0x3FFF

    second = ((fields["base_second"] & 0x1FFF) + mean16(offsets_of((2, 3)))
              - mean16(offsets_of((4, 5)))) & 0x1FFF
    return position, slope, second


def pack_candidate(candidate, constant_word=0):
    """72-bit word {cand_valid, cand_data[70:0]}."""
    position, slope, second = fit(candidate, constant_word)
    data = ((candidate.road & 0x3FF) << 61) | ((candidate.stamp & 0x3F) << 55) \
        | ((candidate.mask & 0xFF) << 47) | ((candidate.strength & 0xF) << 43) \
        | (position << 27) | (slope << 13) | second
    return (1 << 71) | data


def unpack_candidate(word):
    slope = (word >> 13) & 0x3FFF
    return {
        "valid": (word >> 71) & 1,
        "road": (word >> 61) & 0x3FF,
        "crossing": (word >> 55) & 0x3F,
        "mask": (word >> 47) & 0xFF,
        "strength": (word >> 43) & 0xF,
        "position": (word >> 27) & 0xFFFF,
        "slope": slope - 0x4000 if slope & 0x2000 else slope,
        "second": word & 0x1FFF,
    }


# ARBITRATION
def arbitrate(held, window):
    """Survivors of the neighbour compare among candidates held together.

    Raises ModelAmbiguity where a dropping candidate is itself dropped, since the
    result then depends on which pair meets first.
    """
    beaten = {}
    for road, cand in held.items():
        for other_road in adjacent_roads(road):
            other = held.get(other_road)
            if other is None:
                continue
            difference = (cand.issued - other.issued) & 0xF
            if not (difference < window or (16 - difference) % 16 < window):
                continue
            if (other.strength > cand.strength
                    or (other.strength == cand.strength and other_road < road)):
                beaten.setdefault(road, []).append(other_road)
    for road, winners in beaten.items():
        for winner in winners:
            if winner in beaten:
                raise ModelAmbiguity(f"road {road} loses to road {winner}, which loses too")
    return [cand for road, cand in sorted(held.items()) if road not in beaten]


# HITS
@dataclass(frozen=True)
class Hit:
    crossing: int
    plane: int
    strip: int
    delay: int = 0
    flags: int = 0

    @property
    def send_crossing(self):
        return self.crossing + (1 if self.flags & FLAG_LATE else 0)

    def line(self):
        return f"{self.crossing:04x}{self.plane:x}{self.delay:x}{self.strip:04x}{self.flags:02x}"


def parse_hit_line(text):
    value = int(text, 16)
    return Hit(crossing=value >> 32, plane=(value >> 28) & 0xF,
               delay=(value >> 24) & 0xF, strip=(value >> 8) & 0xFFFF,
               flags=value & 0xFF)


def batch_key(hit):
    return hit.send_crossing, 1 if hit.delay >= NEXT_BATCH_DELAY else 0


# STAMP NUMBERING
class StampPlan:
    """6-bit stamps of the crossings of one case.

    Crossing 0 has stamp 0. A tim_bcr on the strobe that opens crossing `bcr`
    sets the stamp to 0 at crossing bcr + latency.
    """

    def __init__(self, latency=0, bcr=None):
        self.latency = latency
        self.bcr = bcr

    def stamp(self, crossing):
        if self.bcr is not None and crossing >= self.bcr + self.latency:
            return (crossing - self.bcr - self.latency) & 0x3F
        return crossing & 0x3F


# CASE MODEL
@dataclass
class Outcome:
    candidates: list
    accepted: int = 0
    stamp_drops: list = field(default_factory=lambda: [0] * PLANES)
    updates: int = 0
    dropped_at_least: int = 0


# The model works in crossings, not core cycles. Hits that arrive within the
# straggler wait of each other form a batch: inside it every candidate stays held,
# same-road candidates replace each other and adjacent roads meet in the arbiter.
# Between batches every held candidate has left.
class RoadModel:
    """Road memory and candidate rules over one case."""

    def __init__(self, window, stamps=None, constants=None, age_shift=0):
        self.window = window
        self.stamps = stamps or StampPlan()
        self.constants = constants or {}
        self.age_shift = age_shift
        self.words = {}

    def apply(self, hits):
        """Candidates of the hits, in batch order, with counter totals."""
        outcome = Outcome(candidates=[])
        batches = {}
        for hit in hits:
            if hit.flags & FLAG_STALE:
                outcome.stamp_drops[hit.plane] += 1
                continue
            key = batch_key(hit)
            batches.setdefault(key, []).append(hit)
            outcome.accepted += 1
            outcome.updates += len(road_updates(hit.strip))
        for key in sorted(batches):
            survivors, fired_roads = self._batch(batches[key], key[0])
            outcome.dropped_at_least += fired_roads - len(survivors)
            outcome.candidates.extend(survivors)
        return outcome

    def _batch(self, hits, send_crossing):
        now = send_crossing + self.age_shift
        held = {}
        for hit in hits:
            for road, offset in road_updates(hit.strip):
                word = self.words.setdefault(road, {})
                old_strength, _ = window_test(word, hit.crossing, self.window, now)
                word[hit.plane] = Byte(hit.crossing, offset)
                strength, mask = window_test(word, hit.crossing, self.window, now)
                if strength > old_strength:
                    offsets = {p: word[p].offset for p in range(PLANES) if mask >> p & 1}
                    cand = Candidate(road=road, stamp=self.stamps.stamp(hit.crossing),
                                     issued=hit.crossing, mask=mask, strength=strength,
                                     offsets=offsets)
                    previous = held.get(road)
                    if previous is None or cand.strength >= previous.strength:
                        held[road] = cand
        return arbitrate(held, self.window), len(held)

    def words_of(self, candidates):
        return [pack_candidate(c, self.constants.get(c.road, 0)) for c in candidates]


def expected_words(hits, window, stamps=None, constants=None):
    model = RoadModel(window, stamps, constants)
    return model.words_of(model.apply(hits).candidates)


def robust_words(hits, window, stamps=None, constants=None):
    """Expected words, checked to hold whichever crossing the window test sees.

    A hit accepted near a strobe is tested one crossing later, so the words must
    not change when every test is moved by one crossing.
    """
    words = expected_words(hits, window, stamps, constants)
    shifted = RoadModel(window, stamps, constants, age_shift=1)
    later = shifted.words_of(shifted.apply(hits).candidates)
    if sorted(words) != sorted(later):
        raise ModelAmbiguity("candidates depend on the crossing of the window test")
    return words


def compare_words(expected, seen):
    """Multiset compare: (missing, unexpected)."""
    remaining = list(expected)
    unexpected = []
    for word in seen:
        if word in remaining:
            remaining.remove(word)
        else:
            unexpected.append(word)
    return remaining, unexpected


# NOISE CHECK
def quiet_roads(hits, span=13):
    """Roads where some span of crossings collects a coinciding plane set."""
    by_road = {}
    for hit in hits:
        if hit.flags & FLAG_STALE:
            continue
        for road, _ in road_updates(hit.strip):
            by_road.setdefault(road, []).append((hit.crossing, hit.plane))
    loud = []
    for road, entries in by_road.items():
        entries.sort()
        for start, _ in entries:
            planes = {p for c, p in entries if start <= c < start + span}
            if (sum(1 for p in planes if p in PRECISION) >= 3
                    and sum(1 for p in planes if p in STEREO) >= 2):
                loud.append(road)
                break
    return loud
