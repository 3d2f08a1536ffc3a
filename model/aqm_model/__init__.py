# ==============================================================================
# aqm_model
# Reference model of the Aeolian-AQM subsystem
# ==============================================================================

from .cells import (Cell, cut_packet, crc32, input_beats, make_cell, parse_header,
                    pattern_byte, pattern_packet)
from .secded import decode, encode
from .subsystem import (AqmModel, Descriptor, ModelError, Reply, Response, lfsr_after,
                        lfsr_step, map_address, placeholder, profile_address)
