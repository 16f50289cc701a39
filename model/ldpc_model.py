"""Consuegra-LDPC reference model"""

from .code import (FAW, SHIFTS, channel, encode, frame_words, output_words, position_words,
                   random_information, syndrome, words_to_bits)
from .slice import Slice, SliceConfig, register_write
from .window import Retired, Window, WindowConfig

__all__ = [
    "FAW", "SHIFTS", "channel", "encode", "frame_words", "output_words", "position_words",
    "random_information", "syndrome", "words_to_bits", "Slice", "SliceConfig", "register_write",
    "Retired", "Window", "WindowConfig",
]
