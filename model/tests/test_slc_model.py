import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from slc_model import (  # noqa: E402
    ACTIVATE, ACTIVATING, ACTIVE, DEACTIVATE, DECERR, DRAINING, FIXED, INACTIVE, INCR, OKAY,
    PRIORITY, REASSIGN, SLVERR, WRAP, Request, SliceModel, burst_beats, command_word,
    initial_line, make_address)

SLICE = 5
ALL = 0xFFFFFFFF


def address(tag=1, set_index=0, bank=0, beat=0, byte=0):
    return make_address(tag, set_index, bank, SLICE, beat, byte)


def config_write(model, word, identifier=0):
    request = Request(address(), length=0, size=5, burst=INCR, user=0x10, identifier=identifier)
    return model.write(request, [word.to_bytes(4, "little") + bytes(28)], [ALL])


def descriptor(model, partition):
    request = Request(address(set_index=partition), length=0, size=5, user=0x10)
    result = model.read(request)
    return int.from_bytes(result.beats[0][:8], "little")


# request forms
@pytest.mark.parametrize("length,size,burst,beat,expected", [
    (0, 5, INCR, 0, [0]),
    (0, 5, WRAP, 1, [1]),
    (1, 5, INCR, 0, [0, 1]),
    (1, 5, INCR, 1, None),
    (1, 5, WRAP, 1, [1, 0]),
    (0, 3, INCR, 1, [1]),
    (0, 3, WRAP, 0, None),
    (1, 4, INCR, 0, None),
    (0, 5, FIXED, 0, None),
    (3, 5, INCR, 0, None),
    (0, 6, INCR, 0, None),
    (0, 5, 3, 0, None),
])
def test_burst_forms(length, size, burst, beat, expected):
    request = Request(address(beat=beat), length=length, size=size, burst=burst)
    assert burst_beats(request) == expected


def test_check_order():
    model = SliceModel(SLICE)
    wrong_slice = make_address(1, 0, 0, SLICE ^ 1)
    assert model.check(Request(wrong_slice, user=0x50, burst=FIXED)) == DECERR
    assert model.check(Request(address(), user=0x50, burst=FIXED)) == SLVERR
    assert model.check(Request(address(), user=0x10, length=1)) == SLVERR
    assert model.check(Request(address(), user=0x10, length=0, size=4)) == SLVERR
    assert model.check(Request(address(), user=0x10, length=0, burst=FIXED)) == OKAY
    assert model.check(Request(address(), user=0x10, length=0), config_strobes=0x7) == SLVERR
    assert model.check(Request(address(), user=0x03, lock=1)) == OKAY


def test_errored_read_returns_zero_beats():
    model = SliceModel(SLICE)
    result = model.read(Request(address(), length=7, burst=INCR))
    assert result.response == SLVERR
    assert len(result.beats) == 8
    assert all(beat == bytes(32) for beat in result.beats)


# memory
def test_read_returns_initial_contents_in_wrap_order():
    model = SliceModel(SLICE)
    line_address = address(tag=3, set_index=9, bank=2)
    result = model.read(Request(line_address | 0x20, length=1, burst=WRAP))
    line = initial_line(line_address)
    assert result.response == OKAY
    assert result.beats == [bytes(line[32:]), bytes(line[:32])]


def test_write_changes_only_strobed_bytes():
    model = SliceModel(SLICE)
    line_address = address(tag=4, set_index=1, bank=7)
    before = bytes(model.line(line_address))
    data = [bytes([0xA5] * 32), bytes([0x5A] * 32)]
    response, _ = model.write(Request(line_address, length=1), data, [0x0000000F, 0x80000000])
    assert response == OKAY
    after = model.line(line_address)
    assert after[0:4] == bytes([0xA5] * 4)
    assert after[4:63] == before[4:63]
    assert after[63] == 0x5A


def test_errored_write_changes_nothing():
    model = SliceModel(SLICE)
    line_address = address(tag=4, set_index=1, bank=7)
    before = bytes(model.line(line_address))
    response, _ = model.write(Request(line_address, length=3), [bytes(32)] * 4, [ALL] * 4)
    assert response == SLVERR
    assert bytes(model.line(line_address)) == before


def test_memory_error_is_returned_and_logged():
    model = SliceModel(SLICE)
    result = model.read(Request(address(tag=9)), memory_response=DECERR)
    assert result.response == DECERR
    assert model.register(17) >> 16 & 0xFF == 2


# configuration
def test_activate_then_handoff():
    model = SliceModel(SLICE)
    response, walk = config_write(model, command_word(ACTIVATE, p=2, priority=3, mask=0x00F0))
    assert response == OKAY
    value = descriptor(model, 2)
    assert value >> 34 == ACTIVATING
    assert value >> 16 & 0xFFFF == 0x00F0
    assert value >> 32 & 3 == 3
    assert not model.allocates(2)
    model.handoff(walk)
    assert descriptor(model, 2) == 0x00F0 | (3 << 32) | (ACTIVE << 34)
    assert model.allocation_mask(2) == 0x00F0


def test_activate_needs_free_ways_and_no_walk():
    model = SliceModel(SLICE)
    assert config_write(model, command_word(ACTIVATE, p=1, mask=0))[0] == SLVERR
    _, walk = config_write(model, command_word(ACTIVATE, p=1, mask=0x000F))
    assert config_write(model, command_word(ACTIVATE, p=2, mask=0x0018))[0] == SLVERR
    assert config_write(model, command_word(ACTIVATE, p=1, mask=0x0F00))[0] == SLVERR
    model.handoff(walk)
    assert config_write(model, command_word(ACTIVATE, p=1, mask=0x0018))[0] == SLVERR
    assert config_write(model, command_word(ACTIVATE, p=2, mask=0x0010))[0] == OKAY


def test_activate_of_an_active_partition_adds_ways_at_handoff():
    model = SliceModel(SLICE)
    _, walk = config_write(model, command_word(ACTIVATE, p=3, priority=2, mask=0x000F))
    model.handoff(walk)
    response, walk = config_write(model, command_word(ACTIVATE, p=3, priority=2, mask=0x00F0))
    assert response == OKAY
    assert descriptor(model, 3) == 0x000F | (0x00F0 << 16) | (2 << 32) | (ACTIVE << 34)
    assert model.allocation_mask(3) == 0x000F
    assert config_write(model, command_word(ACTIVATE, p=4, mask=0x0030))[0] == SLVERR
    assert config_write(model, command_word(ACTIVATE, p=3, mask=0x0100))[0] == SLVERR
    assert config_write(model, command_word(DEACTIVATE, p=3))[0] == SLVERR
    assert config_write(model, command_word(REASSIGN, p=3, q=4, mask=0x0001))[0] == SLVERR
    model.handoff(walk)
    assert descriptor(model, 3) == 0x00FF | (2 << 32) | (ACTIVE << 34)
    assert model.allocation_mask(3) == 0x00FF
    _, walk = config_write(model, command_word(DEACTIVATE, p=3))
    assert walk.ways == 0x00FF


def test_activate_of_a_walking_partition_is_refused():
    model = SliceModel(SLICE)
    _, activating = config_write(model, command_word(ACTIVATE, p=1, mask=0x0003))
    assert descriptor(model, 1) >> 34 == ACTIVATING
    assert config_write(model, command_word(ACTIVATE, p=1, mask=0x0030))[0] == SLVERR
    model.handoff(activating)
    config_write(model, command_word(DEACTIVATE, p=1))
    assert descriptor(model, 1) >> 34 == DRAINING
    assert config_write(model, command_word(ACTIVATE, p=1, mask=0x0030))[0] == SLVERR


def test_deactivate_moves_mask_to_pending():
    model = SliceModel(SLICE)
    assert config_write(model, command_word(DEACTIVATE, p=1))[0] == SLVERR
    _, walk = config_write(model, command_word(ACTIVATE, p=1, priority=1, mask=0x0003))
    model.handoff(walk)
    response, walk = config_write(model, command_word(DEACTIVATE, p=1))
    assert response == OKAY
    assert descriptor(model, 1) == (0x0003 << 16) | (1 << 32) | (DRAINING << 34)
    assert config_write(model, command_word(DEACTIVATE, p=1))[0] == SLVERR
    model.handoff(walk)
    assert descriptor(model, 1) == 1 << 32


def test_reassign_then_activate_of_same_ways_is_refused():
    model = SliceModel(SLICE)
    _, walk = config_write(model, command_word(ACTIVATE, p=1, mask=0x0FF0))
    model.handoff(walk)
    response, walk = config_write(model, command_word(REASSIGN, p=1, q=2, mask=0x0F00))
    assert response == OKAY
    assert config_write(model, command_word(ACTIVATE, p=3, mask=0x0F00))[0] == SLVERR
    assert config_write(model, command_word(ACTIVATE, p=2, mask=0x1000))[0] == SLVERR
    assert config_write(model, command_word(DEACTIVATE, p=1))[0] == SLVERR
    model.handoff(walk)
    masks = [descriptor(model, partition) & 0xFFFF for partition in range(16)]
    assert masks[1] == 0x00F0
    assert masks[2] == 0x0F00
    for first in range(16):
        for second in range(first + 1, 16):
            assert masks[first] & masks[second] == 0


def test_reassign_rules():
    model = SliceModel(SLICE)
    _, walk = config_write(model, command_word(ACTIVATE, p=1, mask=0x000F))
    model.handoff(walk)
    assert config_write(model, command_word(REASSIGN, p=1, q=1, mask=0x0001))[0] == SLVERR
    assert config_write(model, command_word(REASSIGN, p=1, q=2, mask=0x0010))[0] == SLVERR
    assert config_write(model, command_word(REASSIGN, p=1, q=2, mask=0))[0] == SLVERR
    assert config_write(model, command_word(REASSIGN, p=2, q=1, mask=0x0001))[0] == SLVERR


def test_priority_and_unknown_commands():
    model = SliceModel(SLICE)
    assert config_write(model, command_word(PRIORITY, p=7, priority=2))[0] == OKAY
    assert descriptor(model, 7) == 2 << 32
    assert config_write(model, command_word(0, p=7))[0] == SLVERR
    assert config_write(model, command_word(9, p=7))[0] == SLVERR


def test_third_walk_waits_for_a_walker():
    model = SliceModel(SLICE)
    walks = []
    for partition, mask in ((1, 0x000F), (2, 0x00F0), (3, 0x0F00)):
        response, walk = config_write(model, command_word(ACTIVATE, p=partition, mask=mask))
        assert response == OKAY
        walks.append(walk)
    assert [walk.walker for walk in walks] == [0, 1, -1]
    status = model.register(16)
    assert status & 1 and status >> 11 & 1
    model.handoff(walks[0])
    assert walks[2].walker == 0
    model.handoff_all()
    assert model.register(16) == 0
    assert [model.descriptors[partition].state for partition in (1, 2, 3)] == [ACTIVE] * 3


def test_registers_out_of_range_read_zero():
    model = SliceModel(SLICE)
    for register in range(18, 64):
        assert model.register(register) == 0
    assert model.register(17) == 0


def test_error_counts_saturate():
    model = SliceModel(SLICE)
    for _ in range(300):
        model.log_tag_error(3, 17, 5)
    model.log_data_error()
    value = model.register(17)
    assert value & 0xFF == 255
    assert value >> 8 & 0xFF == 1
    assert value >> 24 & 7 == 3
    assert value >> 27 & 0x3F == 17
    assert value >> 33 & 0xF == 5


def test_inactive_partition_is_pass_through():
    model = SliceModel(SLICE)
    assert model.allocation_mask(0) == 0
    _, walk = config_write(model, command_word(ACTIVATE, p=0, mask=0xFFFF))
    assert model.allocation_mask(0) == 0
    model.handoff(walk)
    assert model.allocation_mask(0) == 0xFFFF
    assert model.descriptors[0].state == ACTIVE
    assert INACTIVE == 0 and DRAINING == 2
