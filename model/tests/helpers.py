# ==============================================================================
# helpers.py
# Common set-up of the model for the tests
# ==============================================================================

from aqm_model.subsystem import (REG_COMMIT, REG_CTRL, REG_WRED_SHIFT, AqmModel,
                                 map_address, profile_address)


def set_profile(model, profile, precedence, min_th=0xFFFF, max_th=0xFFFF, slope=0,
                tail_limit=0xFFFF):
    assert not model.apb_write(profile_address(profile, precedence, 0), min_th | max_th << 16)
    assert not model.apb_write(profile_address(profile, precedence, 4), slope)
    assert not model.apb_write(profile_address(profile, precedence, 8), tail_limit)


def set_map(model, voq, profile):
    word, _ = model.apb_read(map_address(voq))
    shift = 4 * (voq % 8)
    word = word & ~(0xF << shift) | profile << shift
    assert not model.apb_write(map_address(voq), word)


def open_model(shift=3, **options):
    """A model with every precedence of profile 0 passing everything."""
    model = AqmModel(**options)
    for precedence in range(4):
        set_profile(model, 0, precedence)
    assert not model.apb_write(REG_WRED_SHIFT, shift)
    assert not model.apb_write(REG_COMMIT, 1)
    assert not model.apb_write(REG_CTRL, 1)
    return model
