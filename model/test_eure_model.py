import pytest

from eure_model import (Byte, Candidate, FLAG_LATE, Hit, ModelAmbiguity, RoadModel,
                        StampPlan, arbitrate, compare_words, decode_lane_word,
                        encode_lane_word, expected_words, fit, make_constant, mean16,
                        pack_candidate, road_updates, unpack_candidate, window_test)


def track(crossing, strips, planes=range(8), delay=0):
    return [Hit(crossing, p, strips[p] if isinstance(strips, dict) else strips, delay)
            for p in planes]


# LANE WORDS AND ROADS
def test_lane_word_round_trip():
    word = encode_lane_word(1, 0x1ABC, 0x2D)
    assert word == (1 << 19) | (0x1ABC << 6) | 0x2D
    assert decode_lane_word(word) == (1, 0x1ABC, 0x2D)


@pytest.mark.parametrize("strip, updates", [
    (0, [(0, 0)]),
    (7, [(0, 7)]),
    (8, [(1, 0), (0, 8)]),
    (805, [(100, 5), (99, 13)]),
    (8191, [(1023, 7), (1022, 15)]),
])
def test_road_updates(strip, updates):
    assert road_updates(strip) == updates


# WINDOW TEST
@pytest.mark.parametrize("window, crossings, strength, mask", [
    (1, {p: 10 for p in range(8)}, 8, 0xFF),
    (1, {0: 10, 1: 10, 6: 10, 2: 10, 3: 10}, 5, 0x4F),
    (1, {0: 10, 1: 10, 6: 10, 2: 10, 3: 9}, 0, 0),
    (2, {0: 10, 1: 10, 6: 10, 2: 10, 3: 9}, 5, 0x4F),
    (2, {0: 10, 1: 10, 6: 10, 2: 10, 3: 9, 4: 11}, 5, 0x4F),
    (4, {0: 10, 1: 9, 6: 8, 7: 7, 2: 10, 3: 7}, 6, 0xCF),
    (3, {0: 10, 1: 9, 6: 8, 7: 7, 2: 10, 3: 7}, 0, 0),
    (1, {0: 10, 1: 10, 2: 10, 3: 10, 4: 10}, 0, 0),
])
def test_window_known_values(window, crossings, strength, mask):
    word = {p: Byte(c, p) for p, c in crossings.items()}
    assert window_test(word, 10, window, 10) == (strength, mask)


def test_age_limit():
    word = {p: Byte(10, 0) for p in range(8)}
    assert window_test(word, 10, 1, 15)[0] == 8
    assert window_test(word, 10, 1, 16)[0] == 0


def test_stale_bytes_never_count():
    # the empty byte left by a reset clear sits six crossings back
    word = {p: Byte(-6, 0) for p in range(8)}
    word[0] = Byte(0, 3)
    assert window_test(word, 0, 4, 0) == (0, 0)


# FIT
def test_mean16():
    assert mean16([]) == 0
    assert mean16([3]) == 48
    assert mean16([3, 4]) == 56
    assert mean16([1, 2, 3]) == (6 * 85) >> 4


def test_fit_slope_four_and_three_planes():
    constant = make_constant(base_pos=0x100, base_second=0x40, lever_all=32,
                             lever_inner3=20, lever_outer3=24)
    offsets = {0: 2, 1: 3, 6: 10, 7: 11, 2: 4, 3: 4, 4: 5, 5: 5}
    cand = Candidate(road=5, stamp=1, issued=1, mask=0xFF, strength=8, offsets=offsets)
    position, slope, second = fit(cand, constant)
    assert position == 0x100 + ((26 * 64) >> 4)
    assert slope == ((((21 * 128) >> 4) - ((5 * 128) >> 4)) * 32) >> 4
    assert second == 0x40 + 64 - 80

    three = Candidate(road=5, stamp=1, issued=1, mask=0xFD, strength=7,
                      offsets={p: o for p, o in offsets.items() if p != 1})
    _, slope3, _ = fit(three, constant)
    assert slope3 == ((((21 * 128) >> 4) - 32) * 20) >> 4

    falling = Candidate(road=5, stamp=1, issued=1, mask=0x7F, strength=7,
                        offsets={0: 12, 1: 13, 6: 2, 2: 0, 3: 0, 4: 0, 5: 0})
    _, slope_neg, _ = fit(falling, constant)
    assert slope_neg == (((32 - 200) * 24) >> 4) & 0x3FFF
    assert unpack_candidate(pack_candidate(falling, constant))["slope"] == (-168 * 24) >> 4


# FIRING AND ARBITRATION
def test_track_in_one_strip_group_keeps_lower_road():
    words = expected_words(track(3, 805), window=1)
    assert len(words) == 1
    fields = unpack_candidate(words[0])
    assert (fields["road"], fields["strength"], fields["mask"], fields["crossing"]) == (99, 8, 0xFF, 3)


def test_late_lane_stronger_road_wins():
    strips = {0: 800, 1: 801, 4: 802, 5: 803, 6: 804, 7: 805, 2: 812, 3: 813}
    hits = track(5, strips, planes=(0, 1, 4, 5, 6, 7)) + track(5, strips, planes=(2, 3), delay=2)
    fields = [unpack_candidate(w) for w in expected_words(hits, window=1)]
    assert [(f["road"], f["strength"]) for f in fields] == [(100, 8)]


def test_noise_in_counted_road_fires_nothing():
    hits = track(3, 805) + [Hit(3, 0, 806)]
    assert len(expected_words(hits, window=1)) == 1


def test_later_crossing_raises_strength():
    hits = track(3, 805, planes=(0, 1, 6, 2, 3)) + track(4, 805, planes=(4, 5, 7))
    fields = [unpack_candidate(w) for w in expected_words(hits, window=2)]
    assert [(f["strength"], f["crossing"]) for f in fields] == [(5, 3), (8, 4)]


def test_coalescing_order():
    # plane 1 of crossing 4 arrives between the two crossing-5 hits of row 3
    hits = [Hit(5, 0, 8 * 48 + 1), Hit(4, 1, 8 * 48 + 2, flags=FLAG_LATE),
            Hit(5, 1, 8 * 48 + 3)]
    hits += track(5, 8 * 48 + 4, planes=(2, 3, 6))
    fields = [unpack_candidate(w) for w in expected_words(hits, window=1)]
    assert [(f["road"], f["mask"]) for f in fields] == [(47, 0x4F)]


def test_chain_of_drops_is_ambiguous():
    held = {r: Candidate(road=r, stamp=0, issued=0, mask=0, strength=s)
            for r, s in ((10, 6), (11, 7), (12, 8))}
    with pytest.raises(ModelAmbiguity):
        arbitrate(held, 1)


def test_stamp_plan_with_bcr():
    plan = StampPlan(latency=3, bcr=100)
    assert [plan.stamp(c) for c in (99, 102, 103, 104)] == [99 % 64, 102 % 64, 0, 1]


# CHECKING ITSELF
def test_wrong_expectation_is_reported():
    words = expected_words(track(3, 805), window=1)
    wrong = [words[0] ^ (1 << 43)]
    missing, unexpected = compare_words(wrong, words)
    assert missing == wrong and unexpected == words
    assert compare_words(words, words) == ([], [])


@pytest.mark.parametrize("strength", [8, pytest.param(7, marks=pytest.mark.xfail(strict=True))])
def test_known_strength_rejects_wrong_value(strength):
    fields = unpack_candidate(expected_words(track(3, 805), window=1)[0])
    assert fields["strength"] == strength


def test_model_state_is_per_case():
    model = RoadModel(1, StampPlan())
    first = model.apply(track(3, 805)).candidates
    again = model.apply(track(3, 805)).candidates
    assert len(first) == 1 and again == []
