import random

from tx_ifft import Block, group_burst, malformed, packet, parse_descriptor, descriptor
from tx_ifft.block import (CONTROL, DESCRIPTOR_COUNT, ERRORS, INFO, LENGTH_COUNT, STATUS,
                           STREAM0, TWIDDLE_ADDRESS, TWIDDLE_COMMIT, TWIDDLE_DATA0)
from tx_ifft.fft import twiddle_table

PHASE = (16384, -8192)


def tone(n, bins, amplitude=4000):
    values = [(0, 0)] * n
    for b in bins:
        values[b] = (amplitude, -amplitude // 2)
    return values


def group(stream, symbol, numerology=0, data=None, skip=(), mbsfn=0, cut=None, reserved=None,
          fields=None):
    """Packets of one group; parts without data are absent."""
    data = data or {}
    beats = []
    for part in ((0, 1) if numerology == 0 else (0, 1, 2)):
        if part in skip:
            continue
        samples = data.get(part)
        absent = samples is None
        if cut and part in cut:
            samples = (samples or [(0, 0)] * 2048)[:cut[part]]
        desc = dict(stream=stream, part=part, window_start=stream == 0, absent=absent,
                    symbol=symbol, mbsfn=mbsfn, numerology=numerology,
                    phase_cos=PHASE[0], phase_sin=PHASE[1])
        if fields and part in fields:
            desc.update(fields[part])
        beats += packet(reserved=(reserved or {}).get(part, 0), samples=samples, **desc)
    return beats


def window(symbol, numerology=0, data=None, skip=(), streams=range(8)):
    beats = []
    for stream in streams:
        if stream in skip and skip[stream] is None:
            continue
        beats += group(stream, symbol, numerology, (data or {}).get(stream),
                       skip.get(stream, ()) if isinstance(skip, dict) else ())
    return beats


def running_block(lanes=4):
    block = Block(lanes)
    block.write(CONTROL, 1)
    # the enable drops up to the next tlast, one packet here
    block.feed(group(7, 13)[:1])
    return block


def zero_burst(stream, length):
    return (stream, [0] * (length // 8))


def test_register_reset_values_and_masks():
    for lanes in (3, 4):
        block = Block(lanes)
        assert block.read(INFO) == 0x20 | lanes
        assert block.read(CONTROL) == 0
        assert block.read(STATUS) == 0xB
        assert block.read(ERRORS) == 0
        for stream in range(8):
            assert block.read(STREAM0 + 4 * stream) == 1
        assert block.read(0x100) == 0
        assert block.read(TWIDDLE_COMMIT) == 0
    block = Block()
    block.write(STREAM0 + 8, 0xFFFFFFFF)
    assert block.read(STREAM0 + 8) == 0x3F
    assert block.read(STREAM0 + 8 + 3) == 0x3F
    block.write(0x200, 5)
    assert block.read(0x200) == 0
    block.write(TWIDDLE_ADDRESS, 0x1FF)
    assert block.read(TWIDDLE_ADDRESS) == 0xFF


def test_twiddle_commit_loads_and_advances():
    block = Block()
    words = [(0x1111 * (m + 1)) << 64 | m for m in range(256)]
    for word in words:
        for k in range(4):
            block.write(TWIDDLE_DATA0 + 4 * k, (word >> (32 * k)) & 0xFFFFFFFF)
        block.write(TWIDDLE_COMMIT, 1)
    assert block.table == words
    assert block.read(TWIDDLE_ADDRESS) == 0
    assert block.read(ERRORS) == 0


def test_commit_refused_while_enabled():
    block = Block()
    block.write(CONTROL, 1)
    assert block.read(STATUS) & 1 == 0
    block.write(TWIDDLE_ADDRESS, 5)
    block.write(TWIDDLE_DATA0, 0xDEAD)
    block.write(TWIDDLE_COMMIT, 1)
    assert block.table == twiddle_table()
    assert block.read(TWIDDLE_ADDRESS) == 5
    assert block.read(ERRORS) == 4
    block.write(ERRORS, 4)
    assert block.read(ERRORS) == 0
    block.write(CONTROL, 0)
    assert block.read(STATUS) & 1 == 1
    block.write(TWIDDLE_COMMIT, 1)
    assert block.table[5] == 0xDEAD
    assert block.read(TWIDDLE_ADDRESS) == 6


def test_commit_refused_until_the_open_group_is_closed():
    block = running_block()
    block.feed(window(0, streams=range(1)))
    beats = packet(1, 0, 0, 0, 0, 0, 0, samples=tone(2048, [3]))
    block.feed(beats[:10])
    block.write(TWIDDLE_COMMIT, 1)
    assert block.read(ERRORS) == 4
    assert block.read(STATUS) & 9 == 0
    assert block.read(TWIDDLE_ADDRESS) == 0
    block.write(ERRORS, 4)

    # the disable closes the group at once, its cut LTE part as zero
    block.write(CONTROL, 0)
    assert block.bursts[1:] == [zero_burst(1, 2208)]
    assert block.read(STATUS) & 9 == 9
    block.write(TWIDDLE_COMMIT, 1)
    assert block.read(TWIDDLE_ADDRESS) == 1
    assert block.read(ERRORS) == 0
    block.feed(beats[10:])
    assert len(block.bursts) == 2


def test_commit_while_core_in_reset():
    block = Block()
    block.core_reset(hold=True)
    assert block.read(STATUS) & 2 == 0
    block.write(TWIDDLE_COMMIT, 1)
    assert block.read(ERRORS) == 8
    assert block.read(STATUS) & 6 == 4
    assert block.read(TWIDDLE_ADDRESS) == 0
    block.core_release()
    assert block.read(STATUS) == 0xF
    block.write(ERRORS, 8)
    assert block.read(STATUS) == 0xB


def test_commit_ready_follows_idle_ready_and_enable():
    block = Block()
    assert block.read(STATUS) == 0xB

    # ENGINE_ENABLE clears it at once, and a write of 0 brings it back with IDLE
    block.write(CONTROL, 1)
    assert block.read(STATUS) & 8 == 0
    block.write(CONTROL, 0)
    assert block.read(STATUS) == 0xB

    # a CONTROL write between the read and the commit gets the commit refused
    assert block.read(STATUS) & 8 == 8
    block.write(TWIDDLE_ADDRESS, 3)
    block.write(TWIDDLE_DATA0, 0xBEEF)
    block.write(CONTROL, 1)
    block.write(TWIDDLE_COMMIT, 1)
    assert block.read(ERRORS) == 4
    assert block.read(TWIDDLE_ADDRESS) == 3
    assert block.table == twiddle_table()
    block.write(CONTROL, 0)
    block.write(ERRORS, 4)
    assert block.read(STATUS) == 0xB

    # a core reset between the read and the commit: IDLE from the last status, the commit
    # not carried out, and the bit back with CORE_READY
    assert block.read(STATUS) & 8 == 8
    block.core_reset(hold=True)
    assert block.read(STATUS) == 1
    block.write(TWIDDLE_COMMIT, 1)
    assert block.read(ERRORS) == 8
    assert block.read(STATUS) == 5
    block.core_release()
    assert block.read(STATUS) == 0xF
    block.write(ERRORS, 8)
    assert block.read(STATUS) == 0xB
    assert block.read(TWIDDLE_ADDRESS) == 3
    assert block.table == twiddle_table()

    # a register reset leaves it set once the engine is idle
    block.register_reset()
    assert block.read(STATUS) == 0xB


def test_commit_ready_clear_while_the_engine_runs():
    block = running_block()
    block.feed(window(0, streams=range(1)))
    assert block.read(STATUS) & 9 == 0
    block.feed(packet(1, 0, 0, 0, 0, 0, 0, samples=tone(2048, [3]))[:10])
    assert block.read(STATUS) == 2
    block.write(CONTROL, 0)
    assert block.read(STATUS) == 0xB
    block.feed(packet(1, 0, 0, 0, 0, 0, 0, samples=tone(2048, [3]))[10:])
    assert block.read(STATUS) == 0xB


def test_full_window_bit_exact():
    block = running_block()
    lte = tone(2048, [1, 600, 1448])
    nr = tone(2048, [2, 601, 1500])
    block.write(STREAM0 + 4 * 2, 1 | 2 << 1 | 1 << 4)
    block.feed(window(7, data={2: {0: lte, 1: nr}, 5: {1: nr}}))
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert all(len(beats) == 276 for _, beats in block.bursts)
    assert block.bursts[2][1] == group_burst(lte, [nr], [PHASE], 7, 0, 0, ports_code=1,
                                             cell_shift=2)
    assert block.bursts[5][1] == group_burst(None, [nr], [PHASE], 7, 0, 0, ports_code=0)
    assert block.bursts[0] == zero_burst(0, 2208)
    assert block.read(DESCRIPTOR_COUNT) == 0
    assert block.read(LENGTH_COUNT) == 0
    assert block.read(ERRORS) == 0


def test_window_at_30_khz():
    block = running_block()
    lte = tone(2048, [5])
    first = tone(1024, [7, 900])
    second = tone(1024, [9])
    block.feed(window(3, 1, data={4: {0: lte, 1: first, 2: second}}))
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert all(len(beats) == 274 for _, beats in block.bursts)
    assert block.bursts[4][1] == group_burst(lte, [first, second], [PHASE, PHASE], 3, 0, 1)
    assert block.read(DESCRIPTOR_COUNT) == 0


def test_lost_lte_packet():
    block = running_block()
    lte = tone(2048, [5])
    nr = tone(2048, [6])
    block.feed(window(1, data={3: {0: lte, 1: nr}}, skip={3: (0,)}))
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert block.bursts[3][1] == group_burst(None, [nr], [PHASE], 1, 0, 0)
    assert block.read(DESCRIPTOR_COUNT) == 1
    assert block.read(ERRORS) == 1


def test_groups_3_and_4_lost():
    block = running_block()
    block.feed(window(2, skip={3: None, 4: None}, streams=range(6)))
    assert [dest for dest, _ in block.bursts] == [0, 1, 2, 3, 4, 5]
    assert block.bursts[3] == zero_burst(3, 2192)
    assert block.bursts[4] == zero_burst(4, 2192)
    assert block.read(DESCRIPTOR_COUNT) == 1


def test_lost_nr2_at_30_khz():
    block = running_block()
    first = tone(1024, [7])
    block.feed(window(0, 1, data={1: {1: first}}, skip={1: (2,)}, streams=range(3)))
    assert [dest for dest, _ in block.bursts] == [0, 1, 2]
    assert block.bursts[1][1] == group_burst(None, [first, None], [PHASE, PHASE], 0, 0, 1)
    assert block.read(DESCRIPTOR_COUNT) == 1


def test_disabled_stream_consumed_silently():
    block = running_block()
    block.write(STREAM0 + 4 * 2, 0)
    beats = window(4, streams=range(2))
    beats += group(2, 4, data={0: tone(2048, [1])}, cut={0: 800})
    beats += group(2, 4, skip=(0,))
    beats += window(4, streams=range(3, 8))
    block.feed(beats)
    assert [dest for dest, _ in block.bursts] == [0, 1, 3, 4, 5, 6, 7]
    assert block.read(DESCRIPTOR_COUNT) == 0
    assert block.read(LENGTH_COUNT) == 0


def test_disabled_stream_missing_is_no_error():
    block = running_block()
    block.write(STREAM0 + 4 * 4, 0)
    block.feed(window(4, skip={4: None}))
    assert [dest for dest, _ in block.bursts] == [0, 1, 2, 3, 5, 6, 7]
    assert block.read(DESCRIPTOR_COUNT) == 0


def test_malformed_descriptors():
    good = parse_descriptor(descriptor(1, 0, 0, 0, 5, 0, 0))
    assert not malformed(good)
    cases = [descriptor(1, 3, 0, 0, 5, 0, 0), descriptor(1, 0, 0, 0, 14, 0, 0),
             descriptor(1, 0, 1, 0, 5, 0, 0), descriptor(0, 0, 0, 0, 5, 0, 0),
             descriptor(1, 2, 0, 0, 5, 0, 0), descriptor(1, 0, 0, 0, 5, 0, 0, reserved=1 << 13),
             descriptor(1, 0, 0, 0, 5, 0, 0, reserved=1 << 255)]
    for beat in cases:
        assert malformed(parse_descriptor(beat))


def test_malformed_packet_is_counted_and_ignored():
    block = running_block()
    lte = tone(2048, [5])
    nr = tone(2048, [6])
    beats = window(5, streams=range(3))
    beats += group(3, 5, data={0: lte, 1: nr}, reserved={0: 1 << 20})
    beats += window(5, streams=range(4, 8))
    block.feed(beats)
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert block.bursts[3][1] == group_burst(None, [nr], [PHASE], 5, 0, 0)
    # the malformed packet, then the NR descriptor that skips the LTE part
    assert block.read(DESCRIPTOR_COUNT) == 2
    assert block.read(LENGTH_COUNT) == 0


def test_cut_and_overlong_packets():
    block = running_block()
    lte = tone(2048, [5])
    nr = tone(2048, [6])
    beats = window(6, streams=range(1))
    beats += group(1, 6, data={0: lte, 1: nr}, cut={1: 800})
    beats += group(2, 6, data={0: lte, 1: nr + nr[:8]})
    beats += group(3, 6, data={0: lte}, cut={0: 0})
    beats += packet(4, 0, 0, 1, 6, 0, 0, samples=lte) + group(4, 6, skip=(0,))
    beats += window(6, streams=range(5, 8))
    block.feed(beats)
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert block.bursts[1][1] == group_burst(lte, [None], [PHASE], 6, 0, 0)
    assert block.bursts[2][1] == group_burst(lte, [None], [PHASE], 6, 0, 0)
    assert block.bursts[3] == zero_burst(3, 2192)
    assert block.bursts[4] == zero_burst(4, 2192)
    assert block.read(LENGTH_COUNT) == 4
    assert block.read(DESCRIPTOR_COUNT) == 0
    assert block.read(ERRORS) == 2


def test_new_window_while_mid_window():
    block = running_block()
    beats = window(6, streams=range(5)) + group(5, 6, skip=(1,))
    beats += window(7, data={1: {0: tone(2048, [9])}})
    block.feed(beats)
    dests = [dest for dest, _ in block.bursts]
    assert dests == list(range(8)) * 2
    # the old window's missing groups keep its short length
    assert all(len(beats) == 274 for _, beats in block.bursts[:8])
    assert all(len(beats) == 276 for _, beats in block.bursts[8:])
    assert block.read(DESCRIPTOR_COUNT) == 1


def test_later_stream_in_a_new_window_uses_its_length():
    block = running_block()
    block.feed(window(6))
    block.feed(window(7, skip={0: None}))
    assert len(block.bursts) == 16
    assert block.bursts[8] == zero_burst(0, 2208)
    assert block.read(DESCRIPTOR_COUNT) == 1


def test_earlier_without_window_start_is_dropped():
    block = running_block()
    beats = window(2, streams=range(3))
    beats += group(1, 2, data={0: tone(2048, [5])})
    beats += window(2, streams=range(3, 8))
    block.feed(beats)
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert block.bursts[1] == zero_burst(1, 2192)
    assert block.read(DESCRIPTOR_COUNT) == 2


def test_symbol_mismatch_zeroes_the_part():
    block = running_block()
    lte = tone(2048, [5])
    nr = tone(2048, [6])
    beats = window(2, streams=range(2))
    beats += group(2, 2, data={0: lte, 1: nr}, fields={1: {"symbol": 3}})
    beats += window(2, streams=range(3, 8))
    block.feed(beats)
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert block.bursts[2][1] == group_burst(lte, [None], [PHASE], 2, 0, 0)
    assert block.read(DESCRIPTOR_COUNT) == 1


def test_enable_drops_to_tlast_and_waits_for_a_window():
    block = Block()
    block.feed(window(0))
    assert block.bursts == []
    block.write(CONTROL, 1)
    block.feed(window(1))
    assert block.bursts == []
    block.feed(window(2))
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert block.read(DESCRIPTOR_COUNT) == 0


def test_enable_mid_packet_starts_at_next_window():
    block = Block()
    first = window(0, data={0: {0: tone(2048, [1])}})
    block.feed(first[:5])
    block.write(CONTROL, 1)
    block.feed(first[5:])
    assert block.bursts == []
    block.feed(window(1))
    assert len(block.bursts) == 8


def test_disable_inside_a_group_closes_it():
    block = running_block()
    lte = tone(2048, [5])
    beats = window(3, streams=range(2)) + group(2, 3, data={0: lte}, skip=(1,))
    block.feed(beats)
    block.write(CONTROL, 0)
    assert [dest for dest, _ in block.bursts] == [0, 1, 2]
    assert block.bursts[2][1] == group_burst(lte, [None], [PHASE], 3, 0, 0)
    assert block.read(STATUS) & 1 == 1
    block.feed(group(2, 3, skip=(0,)) + window(3, streams=range(3, 8)) + window(4))
    assert len(block.bursts) == 3
    assert block.read(DESCRIPTOR_COUNT) == 0


def commit(block, address, word):
    block.write(TWIDDLE_ADDRESS, address)
    for k in range(4):
        block.write(TWIDDLE_DATA0 + 4 * k, (word >> (32 * k)) & 0xFFFFFFFF)
    block.write(TWIDDLE_COMMIT, 1)


def counters(block):
    return block.read(DESCRIPTOR_COUNT), block.read(LENGTH_COUNT), block.read(ERRORS)


def test_disable_inside_a_loaded_part_closes_the_group():
    block = Block()
    block.register_reset()
    block.core_reset()
    assert block.table == twiddle_table()
    assert [block.read(STREAM0 + 4 * stream) for stream in range(8)] == [1] * 8
    block.write(CONTROL, 1)
    block.feed(group(7, 13)[:1])

    lte = [tone(2048, [1, 600, 1448]), tone(2048, [5, 1400])]
    nr = [tone(2048, [2, 601, 1500]), tone(2048, [9, 700])]
    first = group(0, 2, data={0: lte[0], 1: nr[0]})
    second = group(1, 2, data={0: lte[1], 1: nr[1]})
    cut = 257 + 1 + 40
    block.feed(first + second[:cut])
    assert [dest for dest, _ in block.bursts] == [0]
    block.write(CONTROL, 0)
    assert [dest for dest, _ in block.bursts] == [0, 1]
    assert block.bursts[0][1] == group_burst(lte[0], [nr[0]], [PHASE], 2, 0, 0, ports_code=0)
    assert block.bursts[1][1] == group_burst(lte[1], [None], [PHASE], 2, 0, 0, ports_code=0)
    assert block.read(STATUS) == 0xB
    assert counters(block) == (0, 0, 0)

    changed = block.table[5] ^ 1
    commit(block, 5, changed)
    assert block.table[5] == changed
    assert block.read(TWIDDLE_ADDRESS) == 6
    commit(block, 5, twiddle_table()[5])
    assert block.table == twiddle_table()
    assert block.read(ERRORS) == 0

    # the rest of the packet and a later window are dropped
    block.feed(second[cut:] + window(3, data={0: {0: lte[0]}}))
    assert len(block.bursts) == 2
    assert counters(block) == (0, 0, 0)

    block.write(CONTROL, 1)
    block.feed(group(7, 13)[:1])
    data = {0: {0: lte[0], 1: nr[0]}, 1: {1: nr[1]}, 4: {0: lte[1]}, 7: {0: lte[1], 1: nr[0]}}
    block.feed(window(4, data=data))
    assert [dest for dest, _ in block.bursts[2:]] == list(range(8))
    for stream, (_, beats) in enumerate(block.bursts[2:]):
        parts = data.get(stream, {})
        assert beats == group_burst(parts.get(0), [parts.get(1)], [PHASE], 4, 0, 0,
                                    ports_code=0)
    assert counters(block) == (0, 0, 0)


def test_disable_inside_a_zero_part_closes_the_group():
    lte = tone(2048, [5])
    nr = tone(2048, [6])
    nr30 = tone(1024, [7])
    cases = [
        # NR packets of stream 1, descriptor errors, stream 1's burst
        ("mismatch", packet(1, 1, 0, 0, 3, 0, 1, *PHASE, samples=nr30), 1,
         group_burst(lte, [None, None], [PHASE, PHASE], 2, 0, 1)),
        ("malformed", packet(1, 1, 0, 0, 2, 0, 0, *PHASE, reserved=1 << 20, samples=nr), 1,
         group_burst(lte, [None], [PHASE], 2, 0, 0)),
        ("absent with elements", packet(1, 1, 0, 1, 2, 0, 0, *PHASE, samples=nr), 0,
         group_burst(lte, [None], [PHASE], 2, 0, 0)),
    ]
    for name, beats, descriptor_errors, burst in cases:
        block = running_block()
        numerology = 1 if name == "mismatch" else 0
        block.feed(group(0, 2) + packet(1, 0, 0, 0, 2, 0, numerology, *PHASE, samples=lte))
        block.feed(beats[:41])
        assert [dest for dest, _ in block.bursts] == [0], name
        block.write(CONTROL, 0)
        assert [dest for dest, _ in block.bursts] == [0, 1], name
        assert block.bursts[1][1] == burst, name
        assert block.read(STATUS) == 0xB | (4 if descriptor_errors else 0), name
        assert block.read(DESCRIPTOR_COUNT) == descriptor_errors, name
        assert block.read(LENGTH_COUNT) == 0, name
        block.feed(beats[41:] + window(3))
        assert len(block.bursts) == 2, name
        assert block.read(DESCRIPTOR_COUNT) == descriptor_errors, name
        assert block.read(LENGTH_COUNT) == 0, name


def test_disable_inside_a_length_overrun_keeps_its_error():
    # The overrun is counted at the part's 256th beat, where the load ends, before the disable.
    block = running_block()
    beats = group(0, 2) + packet(1, 0, 0, 0, 2, 0, 0, samples=tone(2048, [5]) + [(0, 0)] * 80)
    cut = len(group(0, 2)) + 1 + 256 + 4
    block.feed(beats[:cut])
    assert block.read(LENGTH_COUNT) == 1
    assert len(block.bursts) == 1
    block.write(CONTROL, 0)
    assert block.bursts[1:] == [zero_burst(1, 2192)]
    assert block.read(STATUS) == 0xF
    assert counters(block) == (0, 1, 2)
    block.feed(beats[cut:] + window(3))
    assert len(block.bursts) == 2
    assert counters(block) == (0, 1, 2)


def test_disable_inside_a_disabled_stream_part():
    block = running_block()
    block.write(STREAM0 + 4 * 1, 0)
    beats = group(1, 2, data={0: tone(2048, [5])})
    block.feed(group(0, 2) + beats[:40])
    block.write(CONTROL, 0)
    assert [dest for dest, _ in block.bursts] == [0]
    assert block.read(STATUS) == 0xB
    block.write(TWIDDLE_COMMIT, 1)
    assert block.read(TWIDDLE_ADDRESS) == 1

    # the stream enabled again while the block is disabled
    block.write(STREAM0 + 4 * 1, 1)
    block.feed(beats[40:] + window(3))
    assert len(block.bursts) == 1
    block.write(CONTROL, 1)
    block.feed(group(7, 13)[:1] + window(4))
    assert [dest for dest, _ in block.bursts[1:]] == list(range(8))
    assert counters(block) == (0, 0, 0)


def test_disable_outside_a_group_is_taken_at_once():
    lte = tone(2048, [5])

    # while waiting for a window start
    block = running_block()
    beats = group(3, 2, data={0: lte})
    block.feed(beats[:40])
    block.write(CONTROL, 0)
    assert block.read(STATUS) == 0xB
    block.feed(beats[40:] + window(2))
    assert block.bursts == []
    block.write(CONTROL, 1)
    block.feed(group(7, 13)[:1] + window(3))
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert counters(block) == (0, 0, 0)

    # between groups, inside a stale packet
    block = running_block()
    beats = group(1, 2, data={0: lte})
    block.feed(window(2, streams=range(3)) + beats[:40])
    assert block.read(DESCRIPTOR_COUNT) == 1
    block.write(CONTROL, 0)
    assert [dest for dest, _ in block.bursts] == [0, 1, 2]
    assert block.read(STATUS) == 0xF
    block.feed(beats[40:] + window(2, streams=range(3, 8)))
    assert len(block.bursts) == 3
    assert counters(block) == (1, 0, 1)


def test_stream_register_taken_at_group_boundary():
    block = running_block()
    block.feed(window(3, streams=range(3)) + group(3, 3, skip=(1,)))
    block.write(STREAM0 + 4 * 3, 0)
    block.write(STREAM0 + 4 * 4, 0)
    block.feed(group(3, 3, skip=(0,)) + window(3, streams=range(4, 8)) + window(4))
    assert [dest for dest, _ in block.bursts] == [0, 1, 2, 3, 5, 6, 7, 0, 1, 2, 5, 6, 7]


def test_core_reset_mid_packet():
    block = running_block()
    lte = tone(2048, [5])
    first = window(8, data={2: {0: lte}}, skip={1: None})
    block.feed(first[:100])
    count = len(block.bursts)
    assert count == 2 and block.read(DESCRIPTOR_COUNT) == 1
    block.core_reset(hold=True)
    assert block.read(STATUS) == 4
    assert block.read(DESCRIPTOR_COUNT) == 1
    try:
        block.beat(0, 1)
    except RuntimeError:
        pass
    else:
        raise AssertionError("a beat was taken while the core was in reset")
    block.core_release()
    assert block.core_resets == [count]
    assert block.read(DESCRIPTOR_COUNT) == 0
    assert block.read(STATUS) == 6
    block.write(ERRORS, 1)
    assert block.read(STATUS) == 2
    block.feed(first[100:])
    assert len(block.bursts) == count
    block.feed(window(9, data={2: {0: lte}}))
    assert [dest for dest, _ in block.bursts[count:]] == list(range(8))
    assert block.bursts[count + 2][1] == group_burst(lte, [None], [PHASE], 9, 0, 0)
    assert block.read(DESCRIPTOR_COUNT) == 0


def test_register_reset_stops_the_engine_at_group_boundary():
    block = running_block()
    block.write(STREAM0 + 4 * 1, 0)
    block.feed(window(3, streams=range(3))[:-5])
    block.register_reset(hold=True)
    try:
        block.read(STATUS)
    except RuntimeError:
        pass
    else:
        raise AssertionError("a register was read while the port was in reset")
    block.feed(window(3, streams=range(3))[-5:])
    assert [dest for dest, _ in block.bursts] == [0, 2]
    block.feed(group(3, 3)[:1])
    block.register_release()
    assert block.read(CONTROL) == 0
    assert block.read(STREAM0 + 4) == 1
    assert [dest for dest, _ in block.bursts] == [0, 2, 3]
    assert block.read(STATUS) == 0xB
    block.feed(group(3, 3)[1:] + window(3, streams=range(4, 8)) + window(4))
    assert len(block.bursts) == 3


def test_error_bits_follow_counters():
    block = running_block()
    block.feed(window(0, skip={1: None}))
    assert block.read(ERRORS) == 1
    assert block.read(STATUS) & 4 == 4
    block.write(ERRORS, 3)
    assert block.read(ERRORS) == 0
    assert block.read(STATUS) & 4 == 0
    block.feed(window(1)[:2] + packet(1, 0, 0, 0, 1, 0, 0, samples=[]))
    assert block.read(ERRORS) == 2
    assert block.read(STATUS) & 4 == 4
    assert block.read(LENGTH_COUNT) == 1


def test_descriptor_counter_stops_at_limit():
    block = running_block()
    block.feed(window(0, streams=range(1)))
    bad = descriptor(1, 3, 0, 1, 0, 0, 0)
    for _ in range(65534):
        block.beat(bad, 1)
    assert block.read(DESCRIPTOR_COUNT) == 0xFFFE
    block.write(ERRORS, 1)
    block.beat(bad, 1)
    assert block.read(DESCRIPTOR_COUNT) == 0xFFFF
    assert block.read(ERRORS) == 1
    assert block.read(STATUS) & 4 == 4
    block.write(ERRORS, 1)
    assert block.read(STATUS) & 4 == 0
    for _ in range(3):
        block.beat(bad, 1)
    assert block.read(DESCRIPTOR_COUNT) == 0xFFFF
    assert block.read(ERRORS) == 0
    assert block.read(STATUS) & 4 == 0

    # a register reset keeps the count and sets no bit
    block.register_reset()
    assert block.read(DESCRIPTOR_COUNT) == 0xFFFF
    assert block.read(ERRORS) == 0

    # a core reset clears the count, and it counts again
    block.core_reset()
    assert block.read(DESCRIPTOR_COUNT) == 0
    assert block.read(ERRORS) == 0
    assert block.read(STATUS) == 0xB


def test_length_counter_stops_at_limit():
    block = running_block()
    block.feed(window(0, streams=range(1)))

    # a 30 kHz window from stream 1 on, every part present but sent as its descriptor alone
    short = []
    for stream in list(range(1, 8)) + [0]:
        for part in (0, 1, 2):
            short += packet(stream, part, stream == 0, 0, 1, 0, 1, samples=[])
    block.feed(short)
    assert block.read(LENGTH_COUNT) == 24
    assert block.read(DESCRIPTOR_COUNT) == 0

    # The count starts 22 short of the limit: 2,731 windows of bursts would take a minute here.
    block.length_count = 0xFFFF - 22
    block.write(ERRORS, 2)
    block.feed(short[:21])
    assert block.read(LENGTH_COUNT) == 0xFFFE
    block.write(ERRORS, 2)
    block.feed(short[21:22])
    assert block.read(LENGTH_COUNT) == 0xFFFF
    assert block.read(ERRORS) == 2
    assert block.read(STATUS) & 4 == 4
    block.write(ERRORS, 2)
    block.feed(short[22:] + short)
    assert block.read(LENGTH_COUNT) == 0xFFFF
    assert block.read(DESCRIPTOR_COUNT) == 0
    assert block.read(ERRORS) == 0
    assert block.read(STATUS) & 4 == 0


def test_one_burst_per_enabled_stream_per_window_under_random_loss():
    rng = random.Random(7)
    block = running_block()
    disabled = {6}
    block.write(STREAM0 + 4 * 6, 0)
    symbols = []
    for index in range(40):
        symbol = index % 14
        symbols.append(symbol)
        beats = []
        for stream in range(8):
            numerology = rng.randint(0, 1)
            parts = (0, 1) if numerology == 0 else (0, 1, 2)
            kept = [part for part in parts if stream == 0 and part == 0 or rng.random() > 0.15]
            for part in kept:
                cut = rng.random() < 0.1
                samples = None if not cut else [(0, 0)] * 8 * rng.randint(0, 3)
                beats += packet(stream, part, stream == 0, not cut, symbol, 0, numerology,
                                samples=samples)
        block.feed(beats)
    block.feed(window(0))
    enabled = [stream for stream in range(8) if stream not in disabled]
    assert len(block.bursts) == len(enabled) * 41
    for index, symbol in enumerate(symbols):
        chunk = block.bursts[index * 7:(index + 1) * 7]
        assert [dest for dest, _ in chunk] == enabled
        assert all(len(beats) == (276 if symbol % 7 == 0 else 274) for _, beats in chunk)
        assert all(beat == 0 for _, beats in chunk for beat in beats)
    assert block.read(DESCRIPTOR_COUNT) > 0
    assert block.read(LENGTH_COUNT) > 0


def test_second_nr_part_in_a_15_khz_group_closes_it():
    block = running_block()
    lte = tone(2048, [5])
    beats = window(2, streams=range(2))
    beats += group(2, 2, data={0: lte}, skip=(1,))
    beats += packet(2, 2, 0, 1, 2, 0, 1)
    beats += window(2, streams=range(3, 8))
    block.feed(beats)
    assert [dest for dest, _ in block.bursts] == list(range(8))
    assert block.bursts[2][1] == group_burst(lte, [None], [PHASE], 2, 0, 0)
    assert block.read(DESCRIPTOR_COUNT) == 1


def test_configuration_inside_a_group_waits_for_its_end():
    block = running_block()
    block.feed(window(3, streams=range(3)) + group(3, 3, skip=(1,)))
    block.write(STREAM0 + 4 * 1, 0)
    # a stray packet of stream 1 still counts against the configuration in force
    block.feed(group(1, 3, skip=(1,)))
    assert block.read(DESCRIPTOR_COUNT) == 1
    block.feed(group(3, 3, skip=(0,)))
    block.feed(group(1, 3, skip=(1,)))
    assert block.read(DESCRIPTOR_COUNT) == 1
