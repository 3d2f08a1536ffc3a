# ==============================================================================
# test_dequeue.py
# Empty and error answers, ECC and releases
# ==============================================================================

import pytest

from aqm_model.subsystem import (REG_CORR_COUNT, REG_DEQ_COUNT, REG_ECC_INJECT,
                                 REG_FREE_COUNT, REG_STATUS, ModelError, placeholder)
from helpers import open_model


def test_never_used_voq_is_empty():
    model = open_model()
    for voq in (0, 5, 255):
        response = model.dequeue(voq)
        assert response.kind == "empty" and response.ptr == placeholder(voq)
        assert model.head[voq] == placeholder(voq) and model.deq_count[voq] == 0


def test_drained_voq_is_empty_and_unchanged():
    model = open_model()
    model.send_packet(0, 8, 0, 300)
    assert model.dequeue(8).kind == "data"
    assert model.dequeue(8).kind == "data"
    head = model.head[8]
    count = model.deq_count[8]
    response = model.dequeue(8)
    assert response.kind == "empty" and response.ptr == head
    assert model.head[8] == head and model.deq_count[8] == count


def test_four_cycle_rule():
    model = open_model()
    model.send_packet(0, 3, 0, 240 * 4)
    assert model.dequeue(3, cycle=100).kind == "data"
    assert model.dequeue(3, cycle=103).kind == "error"
    assert model.dequeue(3, cycle=107).kind == "data"
    assert model.dequeue(3, cycle=111).kind == "data"
    assert model.dequeue(4, cycle=112).kind == "empty"
    assert model.apb_read(REG_DEQ_COUNT) == (3, False)


def test_single_bit_error_corrected():
    model = open_model()
    model.apb_write(REG_ECC_INJECT, 1)
    reply = model.request(0, 20, 0, True, True, 50)
    assert model.apb_read(REG_ECC_INJECT) == (0, False)
    response = model.dequeue(20)
    assert response.kind == "data" and response.ptr == reply.addr and response.nbytes == 50
    assert model.apb_read(REG_CORR_COUNT) == (1, False)


def test_double_bit_error_freezes_voq():
    model = open_model()
    model.apb_write(REG_ECC_INJECT, 2)
    model.send_packet(0, 21, 0, 480)
    assert model.dequeue(21).kind == "error"
    status, _ = model.apb_read(REG_STATUS)
    assert status == 1 | 2 | 21 << 8
    model.apb_write(REG_ECC_INJECT, 2)
    model.request(0, 22, 0, True, True, 1)
    assert model.dequeue(22).kind == "error"
    assert model.apb_read(REG_STATUS)[0] >> 8 == 21
    assert model.dequeue(21).kind == "error"
    model.request(1, 23, 0, True, True, 1)
    assert model.dequeue(23).kind == "data"
    model.core_reset()
    assert model.apb_read(REG_STATUS) == (1, False)
    assert model.dequeue(21).kind == "empty"


def test_frozen_voq_refuses_cells():
    model = open_model()
    model.apb_write(REG_ECC_INJECT, 2)
    model.request(0, 24, 0, True, True, 60)
    model.request(1, 24, 0, True, False, 240)
    assert model.dequeue(24).kind == "error"
    free = model.apb_read(REG_FREE_COUNT)[0]
    late = model.request(1, 24, 0, False, True, 10)
    assert not late.admit and late.reason == "frozen" and late.marker
    replies = model.send_packet(2, 24, 0, 500)
    assert [reply.reason for reply in replies] == ["frozen", "packet", "packet"]
    assert not any(reply.marker for reply in replies)
    assert model.apb_read(REG_FREE_COUNT)[0] == free - 1
    assert model.request(3, 25, 0, True, True, 60).admit
    model.core_reset()
    assert model.dequeue(24).kind == "empty"


def test_release_returns_pointer():
    model = open_model()
    before = model.apb_read(REG_FREE_COUNT)[0]
    model.send_packet(0, 1, 0, 240)
    pointer = model.dequeue(1).ptr
    assert model.apb_read(REG_FREE_COUNT)[0] == before - 1
    model.release(pointer)
    assert model.apb_read(REG_FREE_COUNT)[0] == before
    assert not model.read_descriptor(pointer)[0].linked
    with pytest.raises(ModelError):
        model.release(pointer)


def test_marker_fields():
    model = open_model()
    model.request(2, 40, 0, True, False, 240)
    model.active.profiles[0][0].tail_limit = 1
    model.request(2, 40, 0, False, True, 17)
    data = model.dequeue(40)
    marker = model.dequeue(40)
    assert (data.kind, data.eop, data.slice) == ("data", False, 2)
    assert (marker.kind, marker.eop, marker.trim, marker.nbytes, marker.slice) == \
        ("marker", True, True, 0, 2)
