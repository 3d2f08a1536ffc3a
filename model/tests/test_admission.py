# ==============================================================================
# test_admission.py
# WRED, tail-drop, trimming and pointers
# ==============================================================================

import random

import pytest

from aqm_model.subsystem import (LOW_POINTERS, POINTERS, REG_COMMIT, AqmModel, lfsr_after,
                                 lfsr_step, placeholder)
from helpers import open_model, set_map, set_profile


def test_placeholders():
    assert placeholder(0) == 0
    assert placeholder(1) == 0x800
    assert placeholder(4) == 1
    assert placeholder(255) == 3 << 11 | 63


def test_lfsr_sequence():
    assert lfsr_after(0) == 0xACE1
    assert lfsr_after(1) == 0x5670
    value = 0xACE1
    for _ in range(65535):
        value = lfsr_step(value)
    assert value == 0xACE1


def test_cleared_profile_refuses():
    model = AqmModel()
    reply = model.request(0, 3, 0, True, True, 64)
    assert not reply.admit and reply.reason == "wred"


def test_first_cell_at_placeholder():
    model = open_model()
    reply = model.request(1, 6, 0, True, True, 100)
    assert reply.admit and reply.addr == placeholder(6)
    response = model.dequeue(6)
    assert (response.kind, response.ptr, response.nbytes, response.slice, response.eop) == \
        ("data", placeholder(6), 100, 1, True)


def test_cells_chain_through_new_placeholders():
    model = open_model()
    replies = model.send_packet(0, 9, 0, 1000)
    assert all(reply.admit for reply in replies)
    responses = [model.dequeue(9) for _ in range(6)]
    assert [response.ptr for response in responses[:5]] == [reply.addr for reply in replies]
    assert [response.eop for response in responses[:5]] == [False] * 4 + [True]
    assert responses[5].kind == "empty"
    assert responses[5].ptr == model.tail[9]


def test_wred_regions():
    model = open_model()
    set_profile(model, 1, 2, min_th=10, max_th=20, slope=200)
    set_map(model, 40, 1)
    model.apb_write(REG_COMMIT, 1)
    profile = model.active.profiles[1][2]
    assert not model.wred_refuses(profile, 9, 0)
    assert model.wred_refuses(profile, 20, 0xFFFF)
    assert model.wred_refuses(profile, 15, 999)
    assert not model.wred_refuses(profile, 15, 1000)
    assert model.wred_refuses(profile, 19, 1799)
    assert not model.wred_refuses(profile, 19, 1800)


def test_wred_at_min_threshold_always_passes():
    model = open_model()
    set_profile(model, 0, 0, min_th=12, max_th=40, slope=255)
    model.apb_write(REG_COMMIT, 1)
    profile = model.active.profiles[0][0]
    assert not model.wred_refuses(profile, 12, 1)
    assert model.random_decisions == 0
    assert model.wred_refuses(profile, 13, 1)
    assert model.random_decisions == 1


def test_wred_probability_saturates():
    model = open_model()
    set_profile(model, 0, 0, min_th=0, max_th=0xFFFF, slope=255)
    model.apb_write(REG_COMMIT, 1)
    profile = model.active.profiles[0][0]
    assert model.wred_refuses(profile, 300, 0xFFFE)
    assert not model.wred_refuses(profile, 300, 0xFFFF)


def test_average_update_exact():
    model = open_model(shift=2)
    for _ in range(10):
        assert model.request(0, 50, 0, True, True, 1).admit
    averages = []
    average = 0
    for occupancy in range(10):
        average += (occupancy - average) >> 2
        averages.append(average)
    assert model.average[50] == averages[-1]


def test_average_falls_with_floor_shift():
    model = open_model(shift=1)
    model.average[5] = 7
    model.request(0, 5, 0, True, True, 1)
    assert model.average[5] == 7 + ((0 - 7) >> 1) == 3


def test_stale_average_in_incast():
    model = open_model(shift=0)
    for _ in range(30):
        model.request(0, 7, 0, True, True, 1)
    set_profile(model, 0, 0, min_th=31, max_th=31)
    model.apb_write(REG_COMMIT, 1)
    # Average 29 is stored; four first cells in consecutive cycles all decide on it
    replies = [model.request(s, 7, 0, True, True, 1, cycle=1000 + s) for s in range(4)]
    assert all(reply.admit for reply in replies)
    assert model.average[7] == 33
    late = model.request(0, 7, 0, True, True, 1, cycle=1010)
    assert not late.admit and late.reason == "wred"


def test_tail_drop_forwarding():
    model = open_model()
    set_profile(model, 0, 1, tail_limit=2)
    model.apb_write(REG_COMMIT, 1)
    replies = [model.request(s, 12, 1, True, True, 1, cycle=100 + s) for s in range(4)]
    assert [reply.admit for reply in replies] == [True, True, False, False]
    assert model.occupancy(12) == 2


def test_first_cell_refused_refuses_packet():
    model = open_model()
    set_profile(model, 0, 3, min_th=0, max_th=0)
    model.apb_write(REG_COMMIT, 1)
    replies = model.send_packet(2, 30, 3, 6 * 240)
    assert [reply.reason for reply in replies] == ["wred"] + ["packet"] * 5
    assert not any(reply.marker for reply in replies)
    assert model.occupancy(30) == 0
    assert model.counts["drop"] == 6


def test_middle_cell_tail_drop_trims():
    model = open_model()
    set_profile(model, 0, 0, tail_limit=3)
    model.apb_write(REG_COMMIT, 1)
    replies = model.send_packet(0, 31, 0, 6 * 240)
    assert [reply.admit for reply in replies] == [True, True, True, False, False, False]
    assert [reply.marker for reply in replies] == [False, False, False, True, False, False]
    assert model.counts["trim"] == 1
    kinds = [model.dequeue(31) for _ in range(5)]
    assert [response.kind for response in kinds] == ["data"] * 3 + ["marker", "empty"]
    marker = kinds[3]
    assert (marker.eop, marker.trim, marker.nbytes, marker.slice) == (True, True, 0, 0)
    assert not kinds[2].eop


def test_last_cell_tail_drop_trims():
    model = open_model()
    set_profile(model, 0, 0, tail_limit=2)
    model.apb_write(REG_COMMIT, 1)
    replies = model.send_packet(3, 32, 0, 3 * 240)
    assert [reply.admit for reply in replies] == [True, True, False]
    assert replies[2].marker
    follow = model.send_packet(3, 33, 0, 240)
    assert follow[0].admit


def test_four_slices_trim_at_once():
    model = open_model()
    for precedence in range(4):
        set_profile(model, 0, precedence, tail_limit=2)
    model.apb_write(REG_COMMIT, 1)
    replies = {s: [] for s in range(4)}
    for index in range(5):
        for s in range(4):
            replies[s].append(model.request(s, 60 + s, s, index == 0, index == 4, 240,
                                            cycle=4 * index + s))
    for s in range(4):
        assert [reply.admit for reply in replies[s]] == [True, True, False, False, False]
        assert sum(reply.marker for reply in replies[s]) == 1
    assert model.counts["trim"] == 4


def test_invalid_map_refuses():
    model = open_model()
    set_map(model, 77, 9)
    model.apb_write(REG_COMMIT, 1)
    replies = model.send_packet(0, 77, 0, 500)
    assert [reply.reason for reply in replies] == ["map", "packet", "packet"]


def test_map_accepts_up_to_drop_profiles():
    model = open_model(drop_profiles=12)
    for precedence in range(4):
        set_profile(model, 11, precedence)
    set_map(model, 78, 11)
    model.apb_write(REG_COMMIT, 1)
    assert model.request(0, 78, 0, True, True, 10).admit


def test_shadow_not_active_before_commit():
    model = open_model()
    set_profile(model, 0, 0, tail_limit=0)
    assert model.request(0, 1, 0, True, True, 10).admit
    model.apb_write(REG_COMMIT, 1)
    assert not model.request(0, 1, 0, True, True, 10).admit


def test_pointer_starvation_closes_with_reserve():
    model = open_model()
    model.request(1, 90, 0, True, False, 240)
    model.refill_enabled = False
    model.admit_buffer.clear()
    reply = model.request(1, 90, 0, False, False, 240)
    assert not reply.admit and reply.reason == "pointer" and reply.marker
    assert model.reserve[1] is None
    assert model.request(1, 90, 0, False, True, 100).reason == "packet"
    model.refill_enabled = True
    refused = model.request(1, 91, 0, True, True, 100)
    assert refused.reason == "reserve"
    assert model.reserve[1] is not None
    assert model.request(1, 91, 0, True, True, 100).admit
    model.owners()


def test_low_pointers_refuse_and_close():
    model = open_model()
    generator = random.Random(5)
    trimmed = markers = 0
    low_seen = False
    while not low_seen or model.free_count() > 0 and trimmed < 20:
        s = generator.randrange(4)
        replies = model.send_packet(s, generator.randrange(256), 0, 3 * 240)
        admitted = sum(reply.admit for reply in replies)
        markers += sum(reply.marker for reply in replies)
        trimmed += 0 < admitted < 3
        low_seen |= any(reply.reason == "low" for reply in replies)
        if low_seen:
            assert model.free_count() <= LOW_POINTERS
        if not any(reply.admit for reply in replies) and low_seen:
            break
    assert markers == trimmed
    assert not any(state.open for state in model.packet)
    held = []
    for voq in range(256):
        while True:
            response = model.dequeue(voq)
            if response.kind not in ("data", "marker"):
                break
            held.append(response.ptr)
    for pointer in held:
        model.release(pointer)
    assert len(model.owners()) == POINTERS
    assert model.free_count() == POINTERS - 256


def test_random_traffic_keeps_every_pointer_owned():
    model = open_model()
    set_profile(model, 0, 1, tail_limit=20)
    set_profile(model, 0, 2, min_th=5, max_th=30, slope=3000)
    model.apb_write(REG_COMMIT, 1)
    generator = random.Random(11)
    remaining = [0] * 4
    voqs = [0] * 4
    held = []
    markers = 0
    for step in range(20000):
        s = step % 4
        if remaining[s] == 0:
            remaining[s] = generator.randint(1, 6)
            voqs[s] = generator.randrange(16)
            first = True
        else:
            first = False
        remaining[s] -= 1
        reply = model.request(s, voqs[s], s, first, remaining[s] == 0, 240,
                              cycle=step)
        markers += reply.marker
        if generator.random() < 0.9:
            response = model.dequeue(generator.randrange(16))
            if response.kind in ("data", "marker"):
                held.append(response.ptr)
        while len(held) > 40 or (held and generator.random() < 0.5):
            model.release(held.pop(generator.randrange(len(held))))
    assert markers == model.counts["trim"] > 0
    assert len(model.owners()) == POINTERS
    assert model.counts["admit"] + model.counts["trim"] == \
        sum(model.enq_count[voq] for voq in range(16))


def test_packets_without_reserve_at_init():
    model = open_model(reserve_at_init=False)
    assert model.request(0, 4, 0, True, True, 1).reason == "reserve"
    assert model.request(0, 4, 0, True, True, 1).admit


def test_drop_profiles_range():
    with pytest.raises(ValueError):
        AqmModel(drop_profiles=3)
