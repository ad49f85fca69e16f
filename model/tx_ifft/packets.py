"""Descriptor beats and deframer packets."""

from .arith import beats_from_samples, check16

PART_LTE = 0
PART_NR1 = 1
PART_NR2 = 2
STREAMS = 8
SYMBOLS = 14
LONG_WINDOW = 2208
SHORT_WINDOW = 2192

FIELDS = (
    # name, low bit, width
    ("stream", 0, 3),
    ("part", 3, 2),
    ("window_start", 5, 1),
    ("absent", 6, 1),
    ("symbol", 7, 4),
    ("mbsfn", 11, 1),
    ("numerology", 12, 1),
    ("phase_cos", 32, 16),
    ("phase_sin", 48, 16),
)

FIELD_MASK = 0
for _name, _low, _width in FIELDS:
    FIELD_MASK |= ((1 << _width) - 1) << _low
RESERVED_MASK = ((1 << 256) - 1) & ~FIELD_MASK


def descriptor(stream, part, window_start, absent, symbol, mbsfn, numerology,
               phase_cos=0, phase_sin=0, reserved=0):
    """A 256-bit descriptor beat; reserved is ORed into the reserved bits."""
    values = {
        "stream": stream, "part": part, "window_start": int(window_start),
        "absent": int(absent), "symbol": symbol, "mbsfn": int(mbsfn),
        "numerology": numerology,
        "phase_cos": check16(phase_cos) & 0xFFFF,
        "phase_sin": check16(phase_sin) & 0xFFFF,
    }
    beat = 0
    for name, low, width in FIELDS:
        value = values[name]
        if not 0 <= value < 1 << width:
            raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
        beat |= value << low
    if reserved & ~RESERVED_MASK:
        raise ValueError("reserved value overlaps descriptor fields")
    return beat | reserved


def parse_descriptor(beat):
    fields = {}
    for name, low, width in FIELDS:
        fields[name] = (beat >> low) & ((1 << width) - 1)
    for name in ("phase_cos", "phase_sin"):
        if fields[name] & 0x8000:
            fields[name] -= 0x10000
    fields["reserved"] = beat & RESERVED_MASK
    return fields


def malformed(fields):
    """True when the descriptor breaks one of the specification's rules."""
    return (fields["part"] == 3
            or fields["symbol"] >= SYMBOLS
            or fields["window_start"] != (fields["stream"] == 0)
            or (fields["part"] == PART_NR2 and fields["numerology"] == 0)
            or fields["reserved"] != 0)


def part_size(part, numerology):
    """Points of a present part: LTE and 15 kHz NR 2,048, 30 kHz NR 1,024."""
    return 1024 if part != PART_LTE and numerology == 1 else 2048


def element_beats(part, numerology, absent):
    return 0 if absent else part_size(part, numerology) // 8


def long_window(symbol):
    """The first window of each half subframe carries the longer prefix."""
    return symbol % 7 == 0


def window_length(symbol):
    return LONG_WINDOW if long_window(symbol) else SHORT_WINDOW


def packet(stream, part, window_start, absent, symbol, mbsfn, numerology,
           phase_cos=0, phase_sin=0, reserved=0, samples=None):
    """The packet's beats as (data, last): the descriptor, then eight elements a beat.

    The samples are taken as given, so a cut or overlong packet can be built too.
    """
    beats = [descriptor(stream, part, window_start, absent, symbol, mbsfn, numerology,
                        phase_cos, phase_sin, reserved)]
    if samples is None:
        if not absent:
            samples = [(0, 0)] * part_size(part, numerology)
        else:
            samples = []
    beats.extend(beats_from_samples(list(samples)))
    return [(data, k == len(beats) - 1) for k, data in enumerate(beats)]
