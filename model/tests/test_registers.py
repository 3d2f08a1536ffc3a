# ==============================================================================
# test_registers.py
# Register map, shadows and errors
# ==============================================================================

from aqm_model.subsystem import (ID_VALUE, REG_ADMIT_COUNT, REG_COMMIT, REG_CTRL, REG_ID,
                                 REG_SCRATCH, REG_STATUS, REG_WRED_SHIFT, AqmModel,
                                 map_address, profile_address)


def test_reset_values():
    model = AqmModel()
    assert model.apb_read(REG_ID) == (ID_VALUE, False)
    assert model.apb_read(REG_SCRATCH) == (0, False)
    assert model.apb_read(REG_CTRL) == (0, False)
    assert model.apb_read(REG_STATUS) == (1, False)
    assert model.apb_read(REG_WRED_SHIFT) == (3, False)
    assert model.apb_read(map_address(0)) == (0, False)
    assert model.apb_read(profile_address(7, 3, 8)) == (0, False)


def test_read_write_fields():
    model = AqmModel()
    assert not model.apb_write(REG_SCRATCH, 0xDEADBEEF)
    assert model.apb_read(REG_SCRATCH) == (0xDEADBEEF, False)
    assert not model.apb_write(REG_WRED_SHIFT, 0xFF)
    assert model.apb_read(REG_WRED_SHIFT) == (7, False)
    assert not model.apb_write(profile_address(2, 1, 4), 0x1234)
    assert model.apb_read(profile_address(2, 1, 4)) == (0x34, False)
    assert not model.apb_write(map_address(17), 0x87654321)
    assert model.apb_read(map_address(17)) == (0x87654321, False)


def test_errors():
    model = AqmModel()
    assert model.apb_write(REG_ID, 0)
    assert model.apb_write(REG_STATUS, 0)
    assert model.apb_write(REG_ADMIT_COUNT, 0)
    assert model.apb_read(0x034)[1]
    assert model.apb_read(0x200)[1]
    assert model.apb_read(profile_address(0, 0, 12))[1]
    assert model.apb_read(profile_address(9, 0, 0))[1]
    assert not model.apb_read(profile_address(8, 0, 0))[1]
    assert AqmModel(drop_profiles=8).apb_read(profile_address(8, 0, 0))[1]
    assert model.apb_read(0x7C0)[1]
    assert not AqmModel(drop_profiles=12).apb_read(profile_address(11, 0, 0))[1]


def test_unaligned_address_unmapped():
    model = AqmModel()
    assert model.apb_read(REG_ID | 3) == (0, True)
    assert not model.apb_write(REG_SCRATCH, 5)
    assert model.apb_write(REG_SCRATCH | 1, 7)
    assert model.apb_read(REG_SCRATCH | 2) == (0, True)
    assert model.apb_read(REG_SCRATCH) == (5, False)
    assert model.apb_write(REG_CTRL | 2, 1)
    assert model.apb_read(REG_CTRL) == (0, False)
    assert model.apb_read(map_address(0) | 1)[1]


def test_core_registers_refused_while_not_ready():
    model = AqmModel()
    model.core_ready = False
    assert model.apb_read(REG_CTRL)[1]
    assert model.apb_write(REG_CTRL, 1)
    assert model.apb_read(REG_ID) == (ID_VALUE, False)
    assert not model.apb_write(REG_SCRATCH, 5)


def test_commit_copies_shadows():
    model = AqmModel()
    model.apb_write(REG_WRED_SHIFT, 5)
    assert model.active.wred_shift == 3
    model.apb_write(REG_COMMIT, 0)
    assert model.active.wred_shift == 3
    model.apb_write(REG_COMMIT, 1)
    assert model.active.wred_shift == 5


def test_core_reset_keeps_scratch_and_apb_reset_keeps_core():
    model = AqmModel()
    model.apb_write(REG_SCRATCH, 9)
    model.apb_write(REG_CTRL, 1)
    model.core_reset()
    assert model.apb_read(REG_SCRATCH) == (9, False)
    assert model.apb_read(REG_CTRL) == (0, False)
    model.apb_write(REG_CTRL, 1)
    model.apb_reset()
    assert model.apb_read(REG_SCRATCH) == (0, False)
    assert model.apb_read(REG_CTRL) == (1, False)
