"""Transaction-level model of the block as seen at its ports."""

from .arith import unpack_beat
from .fft import twiddle_table
from .packets import (PART_LTE, PART_NR1, PART_NR2, STREAMS, element_beats,
                      malformed, parse_descriptor, window_length)
from .summation import group_burst

INFO = 0x000
CONTROL = 0x004
STATUS = 0x008
ERRORS = 0x00C
DESCRIPTOR_COUNT = 0x010
LENGTH_COUNT = 0x014
STREAM0 = 0x020
STREAM7 = 0x03C
TWIDDLE_ADDRESS = 0x040
TWIDDLE_DATA0 = 0x044
TWIDDLE_DATA3 = 0x050
TWIDDLE_COMMIT = 0x054

ERROR_DESCRIPTOR = 1 << 0
ERROR_LENGTH = 1 << 1
ERROR_COMMIT_REFUSED = 1 << 2
ERROR_CORE_IN_RESET = 1 << 3

STATUS_ERROR = 1 << 2
STATUS_COMMIT_READY = 1 << 3
REVISION = 2
COUNT_LIMIT = 0xFFFF

STREAM_RESET = 0x01
BEAT_MASK = (1 << 256) - 1

# ingress modes
DISABLED = "disabled"
DROP = "drop to tlast"
WAIT = "wait for a window"
TRACK = "track"


class StreamConfig:
    __slots__ = ("enable", "cell_shift", "ports")

    def __init__(self, register):
        self.enable = bool(register & 1)
        self.cell_shift = (register >> 1) & 7
        self.ports = (register >> 4) & 3


class Group:
    __slots__ = ("stream", "symbol", "mbsfn", "numerology", "config", "parts", "phases")

    def __init__(self, fields, config):
        self.stream = fields["stream"]
        self.symbol = fields["symbol"]
        self.mbsfn = fields["mbsfn"]
        self.numerology = fields["numerology"]
        self.config = config
        self.parts = {}
        self.phases = {}

    @property
    def enabled(self):
        return self.config.enable

    @property
    def last_part(self):
        return PART_NR2 if self.numerology else PART_NR1

    def matches(self, fields):
        return (fields["symbol"] == self.symbol and fields["mbsfn"] == self.mbsfn
                and fields["numerology"] == self.numerology)


class Packet:
    """A packet being consumed: as a part of a group, or without effect (group None)."""

    __slots__ = ("fields", "group", "zero", "closes", "beats", "elements", "overrun")

    def __init__(self, fields=None, group=None, zero=True, closes=False):
        self.fields = fields
        self.group = group
        self.zero = zero
        self.closes = closes
        self.beats = 0
        self.elements = []
        self.overrun = False

    @property
    def expected(self):
        fields = self.fields
        return element_beats(fields["part"], fields["numerology"], fields["absent"])


class Block:
    """The block at transaction level: register accesses and accepted stream beats.

    Produced bursts collect in ``bursts`` as (dest, [beat, ...]), the last beat
    carrying tlast. ``core_resets`` holds len(bursts) at each core reset.
    """

    def __init__(self, lanes=4, table=None):
        if lanes not in (3, 4):
            raise ValueError("LANES is 3 or 4")
        self.lanes = lanes
        self.table = list(table) if table is not None else twiddle_table()
        self.bursts = []
        self.core_resets = []
        self._core_held = False
        self._register_held = False
        self._frozen = None
        self._reset_registers()
        self._reset_core()
        self._take_config()

    # register domain

    def _reset_registers(self):
        self.control = 0
        self.streams = [STREAM_RESET] * STREAMS
        self.errors = 0
        self.twiddle_address = 0
        self.twiddle_data = [0, 0, 0, 0]

    def write(self, addr, data):
        if self._register_held:
            raise RuntimeError("reg_ack stays low while the register port is in reset")
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if addr == CONTROL:
            self.control = data & 1
            self._take_config()
        elif addr == ERRORS:
            self.errors &= ~data & 0xF
        elif STREAM0 <= addr <= STREAM7:
            self.streams[(addr - STREAM0) // 4] = data & 0x3F
            self._take_config()
        elif addr == TWIDDLE_ADDRESS:
            self.twiddle_address = data & 0xFF
        elif TWIDDLE_DATA0 <= addr <= TWIDDLE_DATA3:
            self.twiddle_data[(addr - TWIDDLE_DATA0) // 4] = data
        elif addr == TWIDDLE_COMMIT:
            self._commit()

    def read(self, addr):
        if self._register_held:
            raise RuntimeError("reg_ack stays low while the register port is in reset")
        addr &= 0xFFC
        idle, ready, descriptors, lengths = self._status()
        if addr == INFO:
            return REVISION << 4 | self.lanes
        if addr == CONTROL:
            return self.control
        if addr == STATUS:
            # COMMIT_READY is only a hint: the commit itself is still refused or dropped by the core.
            commit_ready = idle and ready and not self.control & 1
            return (int(idle) | int(ready) << 1 | (STATUS_ERROR if self.errors else 0)
                    | (STATUS_COMMIT_READY if commit_ready else 0))
        if addr == ERRORS:
            return self.errors
        if addr == DESCRIPTOR_COUNT:
            return descriptors
        if addr == LENGTH_COUNT:
            return lengths
        if STREAM0 <= addr <= STREAM7:
            return self.streams[(addr - STREAM0) // 4]
        if addr == TWIDDLE_ADDRESS:
            return self.twiddle_address
        if TWIDDLE_DATA0 <= addr <= TWIDDLE_DATA3:
            return self.twiddle_data[(addr - TWIDDLE_DATA0) // 4]
        return 0

    def _status(self):
        if self._core_held:
            return self._held_status
        return self.idle, True, self.descriptor_count, self.length_count

    def _commit(self):
        idle = self._status()[0]
        if self._core_held:
            self.errors |= ERROR_CORE_IN_RESET
        elif self.control & 1 or not idle:
            self.errors |= ERROR_COMMIT_REFUSED
        else:
            word = 0
            for k, value in enumerate(self.twiddle_data):
                word |= value << (32 * k)
            self.table[self.twiddle_address] = word
            self.twiddle_address = (self.twiddle_address + 1) & 0xFF

    def _snapshot(self):
        if self._register_held:
            return self._frozen
        return self.control & 1, [StreamConfig(value) for value in self.streams]

    def register_reset(self, hold=False):
        """Apply reg_rst_n; with hold, until register_release()."""
        self._frozen = self._snapshot()
        self._register_held = True
        self._reset_registers()
        if not hold:
            self.register_release()

    def register_release(self):
        self._register_held = False
        self._frozen = None
        self._take_config()

    # core domain

    def _reset_core(self):
        self._enabled = 0
        self._config = [StreamConfig(STREAM_RESET)] * STREAMS
        self._mode = DISABLED
        self._expected = (0, PART_LTE)
        self._group = None
        self._packet = None
        self._last_symbol = None
        self.descriptor_count = 0
        self.length_count = 0

    @property
    def idle(self):
        return not self._enabled

    def core_reset(self, hold=False):
        """Apply rst_n; with hold, until core_release()."""
        idle, _, descriptors, lengths = self._status()
        self._held_status = (idle, False, descriptors, lengths)
        self._core_held = True
        self.core_resets.append(len(self.bursts))
        self._reset_core()
        if not hold:
            self.core_release()

    def core_release(self):
        self._core_held = False
        self._take_config()

    def _take_config(self):
        # The enable is taken at once, the stream registers only between groups.
        if self._core_held:
            return
        enable, streams = self._snapshot()
        self._set_enable(enable)
        if self._group is None:
            self._config = streams

    def _set_enable(self, enable):
        if enable == self._enabled:
            return
        self._enabled = enable
        if enable:
            self._mode = DROP
            return

        # A packet in progress is cut: its part never reaches _end, so it stays zero and
        # its length is not checked, and the rest of it is dropped as while disabled.
        if self._group is not None:
            self._close_group(self._group)
        self._mode = DISABLED
        self._packet = None
        self._expected = (0, PART_LTE)

    # A counter stops at COUNT_LIMIT. Its ERRORS bit is set only when the count changes, so
    # the errors after the stop set it no more.
    def _count_descriptor_error(self):
        if self.descriptor_count == COUNT_LIMIT:
            return
        self.descriptor_count += 1
        if not self._register_held:
            self.errors |= ERROR_DESCRIPTOR

    def _count_length_error(self):
        if self.length_count == COUNT_LIMIT:
            return
        self.length_count += 1
        if not self._register_held:
            self.errors |= ERROR_LENGTH

    # deframer stream

    def beat(self, data, last):
        """One beat accepted on the deframer stream."""
        if self._core_held:
            raise RuntimeError("s_axis_tready is low while the core is in reset")
        data &= BEAT_MASK
        if self._mode == DISABLED:
            pass
        elif self._mode == DROP:
            if last:
                self._mode = WAIT
        elif self._packet is None:
            self._descriptor(data, last)
        else:
            self._element(data, last)
        self._take_config()

    def feed(self, beats):
        for data, last in beats:
            self.beat(data, last)

    def _start(self, packet, last):
        if last:
            self._end(packet)
        else:
            self._packet = packet

    def _element(self, data, last):
        packet = self._packet
        packet.beats += 1
        if packet.group is not None and not packet.zero and packet.group.enabled:
            packet.elements.extend(unpack_beat(data))

            # The load ends at the part's own length, so an overrun counts there and a
            # disable in its surplus leaves it counted.
            if not last and packet.beats == packet.expected:
                packet.zero = True
                packet.overrun = True
                self._count_length_error()
        if last:
            self._packet = None
            self._end(packet)

    def _end(self, packet):
        group = packet.group
        if group is None:
            return
        fields = packet.fields
        part = fields["part"]
        if packet.beats != packet.expected:
            if group.enabled and not packet.overrun:
                self._count_length_error()
        elif not packet.zero and group.enabled:
            group.parts[part] = packet.elements
            group.phases[part] = (fields["phase_cos"], fields["phase_sin"])
        if packet.closes:
            self._close_group(group)

    def _descriptor(self, data, last):
        fields = parse_descriptor(data)
        bad = malformed(fields)
        if self._mode == WAIT:
            if bad or fields["stream"] != 0 or fields["part"] != PART_LTE:
                self._start(Packet(), last)
                return
            self._mode = TRACK
            self._expected = (0, PART_LTE)
            self._group = None
        if bad:
            self._count_descriptor_error()
            self._start(Packet(), last)
            return
        self._track(fields, last)

    def _track(self, fields, last):
        stream, part = fields["stream"], fields["part"]
        target = (stream, part)
        error = False
        if target < self._expected:
            if not fields["window_start"]:
                if self._config[stream].enable:
                    self._count_descriptor_error()
                self._start(Packet(), last)
                return
            error |= self._close_rest_of_window()
            self._expected = (0, PART_LTE)
        if target > self._expected:
            error |= self._skip_to(fields)
        group = self._group
        if group is None:
            group = Group(fields, self._config[stream])
            self._group = group
            mismatch = False
        else:
            mismatch = not group.matches(fields) or part > group.last_part
        if mismatch:
            error |= group.enabled
        else:
            self._last_symbol = fields["symbol"]
        if error:
            self._count_descriptor_error()
        closes = part >= group.last_part
        if not closes:
            self._expected = (stream, part + 1)
        else:
            self._expected = ((stream + 1) % STREAMS, PART_LTE)
        self._start(Packet(fields, group, mismatch or bool(fields["absent"]), closes), last)

    def _close_missing(self, stream, symbol):
        """Close the group at this stream, open or wholly missing; True if it was enabled."""
        group = self._group
        if group is not None and group.stream == stream:
            self._close_group(group)
            return group.enabled
        if self._config[stream].enable:
            self.bursts.append((stream, [0] * (window_length(symbol) // 8)))
            return True
        return False

    def _skip_to(self, fields):
        # A later position: the parts between are missing. Wholly missing
        # groups take the window length of the arriving descriptor, which
        # belongs to the same window.
        stream, part = fields["stream"], fields["part"]
        error = False
        for skipped in range(self._expected[0], stream):
            error |= self._close_missing(skipped, fields["symbol"])
        group = self._group
        if group is not None and group.stream == stream:
            error |= group.enabled
        elif part > PART_LTE:
            error |= self._config[stream].enable
        return error

    def _close_rest_of_window(self):
        error = False
        for stream in range(self._expected[0], STREAMS):
            error |= self._close_missing(stream, self._last_symbol)
        return error

    def _close_group(self, group):
        self._group = None
        if not group.enabled:
            return
        nr_parts = [PART_NR1, PART_NR2] if group.numerology else [PART_NR1]
        beats = group_burst(group.parts.get(PART_LTE),
                            [group.parts.get(part) for part in nr_parts],
                            [group.phases.get(part, (0, 0)) for part in nr_parts],
                            group.symbol, group.mbsfn, group.numerology,
                            group.config.ports, group.config.cell_shift, self.table)
        self.bursts.append((group.stream, beats))
