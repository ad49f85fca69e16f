"""Bit-exact reference model of the transmit IFFT and summation block."""

from .arith import (bitrev, beats_from_samples, pack_beat, pack_sample, rhe, samples_from_beats,
                    sat16, unpack_beat, unpack_sample)
from .banks import BankConflict, bank_check, bank_of, old_bank_of
from .block import Block
from .crs import apply_crs, crs_mask, lte_subcarrier
from .fft import float_ifft, ifft, ifft_passes, table_twiddles, twiddle_table, twiddle_value
from .packets import (LONG_WINDOW, PART_LTE, PART_NR1, PART_NR2, SHORT_WINDOW, descriptor,
                      long_window, malformed, packet, parse_descriptor, part_size,
                      window_length)
from .summation import group_burst, summation, summation_samples
