"""Cycle walk of the engine's schedule that checks every bank, twiddle and buffer access."""

from .arith import bitrev
from .fft import passes_for
from .packets import LONG_WINDOW, SHORT_WINDOW

LATENCY = {4: 8, 3: 9}
TRANSPOSE_DELAY = 1


class BankConflict(Exception):
    pass


def bank_of(word):
    return (word ^ (word >> 7) ^ (word >> 8)) & 1


def old_bank_of(word):
    return (word ^ (word >> 8)) & 1


def row_of(word):
    return (word >> 1) & 0xFF


class Walk:
    """Per-cycle record of which step holds each single-port memory."""

    def __init__(self, rule):
        self.rule = rule
        self.slots = {}
        self.conflicts = []
        self.accesses = {}

    def access(self, cycle, resource, step, detail):
        slot = self.slots.setdefault(cycle, {})
        if resource in slot:
            self.conflicts.append((cycle, resource, slot[resource], (step, detail)))
        else:
            slot[resource] = (step, detail)
        self.accesses[resource] = self.accesses.get(resource, 0) + 1

    def word(self, cycle, frame, word, step, kind):
        bank = 2 * frame + self.rule(word)
        self.access(cycle, "bank%d" % bank, step, (kind, word, row_of(word)))


def base_word(size, half):
    return 256 * half if size == 1024 else 0


def load(walk, start, frame, half, size, step):
    base = base_word(size, half)
    for k in range(size // 8):
        walk.word(start + k, frame, base + 2 * k, step, "write")
        walk.word(start + k, frame, base + 2 * k + 1, step, "write")
    return start + size // 8


def twiddle_words(group, p, size):
    stride = 2048 // size
    keep = ~((1 << p) - 1)
    return sorted({(stride * ((4 * group + i) & keep)) >> 2 for i in range(4)})


def passes(walk, start, frame, half, size, lanes, half_rate, step):
    """All passes of one transform; returns (next free cycle, frame of the result)."""
    base = base_word(size, half)
    groups = size // 8
    pair = size // 8
    latency = LATENCY[lanes]
    source = frame
    for p in range(passes_for(size)):
        words_per_group = max(len(twiddle_words(g, p, size)) for g in range(groups))
        slow = half_rate and words_per_group > 1
        name = "%s pass %d" % (step, p)
        last_write = start
        for g in range(groups):
            if slow:
                read = start + 1 + 2 * g
            elif lanes == 4:
                read = start + 1 + g
            else:
                read = start + 1 + (4 * g) // 3
            for t, word in enumerate(twiddle_words(g, p, size)):
                walk.access(read - 1 + t, "twiddle", name, ("read", word))
            walk.word(read, source, base + g, name, "read")
            walk.word(read, source, base + g + pair, name, "read")
            write = read + latency
            walk.word(write, 1 - source, base + 2 * g, name, "write")
            walk.word(write, 1 - source, base + 2 * g + 1, name, "write")
            last_write = write
        start = last_write + 1
        source = 1 - source
    return start, source


def transpose_beats(words, size, base):
    """Natural-order beats that a group of eight words gives, checked for the transpose."""
    count = passes_for(size)
    outputs = sorted(bitrev(4 * (word - base) + i, count) for word in words for i in range(4))
    beats = sorted({index >> 3 for index in outputs})
    quarters = sorted({index * 4 // size for index in outputs})
    if len(beats) != 4 or quarters != [0, 1, 2, 3] or outputs != sorted(
            8 * beat + k for beat in beats for k in range(8)):
        raise BankConflict("unload group %s does not give four whole beats" % words)
    return beats


def unload(walk, start, frame, half, size, destination, step):
    """Unload (destination None: symbol buffer) or reorder into another frame."""
    base = base_word(size, half)
    groups = size // 32
    pair = size // 8
    member = size // 32
    end = start
    for g in range(groups):
        words = []
        for c in range(4):
            first = base + g + member * c
            walk.word(start + 4 * g + c, frame, first, step, "read")
            walk.word(start + 4 * g + c, frame, first + pair, step, "read")
            words += [first, first + pair]
        for c, beat in enumerate(transpose_beats(words, size, base)):
            cycle = start + 4 * g + 4 + TRANSPOSE_DELAY + c
            if destination is None:
                walk.access(cycle, "symbol", step, ("write", beat))
            else:
                walk.word(cycle, destination, base + 2 * beat, step, "write")
                walk.word(cycle, destination, base + 2 * beat + 1, step, "write")
            end = cycle + 1
    return end


def summation(walk, start, frame, numerology, long, step):
    length = LONG_WINDOW if long else SHORT_WINDOW
    lte_prefix = length - 2048
    first_prefix = (88 if long else 72) if numerology else lte_prefix
    for b in range(length // 8):
        t = 8 * b
        walk.access(start + b, "symbol", step, ("read", ((t - lte_prefix) % 2048) // 8))
        if numerology == 0:
            base, offset = 0, (t - lte_prefix) % 2048
        elif t < first_prefix + 1024:
            base, offset = 0, (t - first_prefix) % 1024
        else:
            base, offset = 256, (t - first_prefix - 1024 - 72) % 1024
        walk.word(start + b, frame, base + offset // 4, step, "read")
        walk.word(start + b, frame, base + offset // 4 + 1, step, "read")
    return start + length // 8


def stream(walk, start, load_frame, previous_end, numerology, long, lanes, half_rate, name):
    """One stream's steps; returns (summation start, summation end, next load frame)."""
    lte_loaded = load(walk, start, load_frame, 0, 2048, name + " LTE load")
    t = max(lte_loaded, previous_end)
    t, lte_frame = passes(walk, t, load_frame, 0, 2048, lanes, half_rate, name + " LTE")
    unloaded = unload(walk, t, lte_frame, 0, 2048, None, name + " LTE unload")
    nr_frame = 1 - lte_frame
    if numerology == 0:
        loaded = load(walk, t, nr_frame, 0, 2048, name + " NR load")
        t = max(unloaded, loaded)
        t, result = passes(walk, t, nr_frame, 0, 2048, lanes, half_rate, name + " NR")
        t = unload(walk, t, result, 0, 2048, 1 - result, name + " NR reorder")
    else:
        loaded = load(walk, t, nr_frame, 0, 1024, name + " NR1 load")
        t = max(unloaded, loaded)
        for half in (0, 1):
            if half:
                t = load(walk, t, nr_frame, 1, 1024, name + " NR2 load")
            label = "%s NR%d" % (name, half + 1)
            t, result = passes(walk, t, nr_frame, half, 1024, lanes, half_rate, label)
            t = unload(walk, t, result, half, 1024, 1 - result, label + " reorder")
    summed = 1 - result
    end = summation(walk, t, summed, numerology, long, name + " summation")
    return t, end, 1 - summed


def check_mapping(rule):
    places = {(rule(word), row_of(word)) for word in range(512)}
    if len(places) != 512:
        raise BankConflict("the bank rule puts two words of a frame at one row")


def walk_schedule(rule, lanes, numerologies, half_rate=True):
    walk = Walk(rule)
    start, previous_end, frame = 0, 0, 0
    periods = []
    previous_start = None
    for index, numerology in enumerate(numerologies):
        long = index % 2 == 0
        name = "stream %d (%s kHz)" % (index, 30 if numerology else 15)
        summation_start, previous_end, frame = stream(
            walk, start, frame, previous_end, numerology, long, lanes, half_rate, name)
        if previous_start is not None:
            periods.append((numerology, summation_start - previous_start))
        previous_start = summation_start
        start = summation_start
    return walk, previous_end, periods


SEQUENCE = (0, 0, 1, 1, 0, 1, 0)


def bank_check(rule=bank_of, lanes=(4, 3), half_rate=True, sequence=SEQUENCE):
    """Walk the schedule of a run of streams at both sizes and both lane counts.

    Raises BankConflict naming the first conflicts; returns a summary otherwise.
    """
    check_mapping(rule)
    summary = {"runs": []}
    for lane_count in lanes:
        walk, cycles, periods = walk_schedule(rule, lane_count, sequence, half_rate)
        if walk.conflicts:
            lines = ["%d conflicts at %d lanes, first ones:" % (len(walk.conflicts), lane_count)]
            for cycle, resource, first, second in walk.conflicts[:4]:
                lines.append("  cycle %d %s: %s %s and %s %s"
                             % (cycle, resource, first[0], first[1], second[0], second[1]))
            raise BankConflict("\n".join(lines))
        summary["runs"].append({
            "lanes": lane_count,
            "streams": len(sequence),
            "cycles": cycles,
            "accesses": dict(sorted(walk.accesses.items())),
            "periods": periods,
        })
    return summary
