from tx_ifft import (bitrev, pack_beat, pack_sample, rhe, sat16, unpack_beat, unpack_sample)


def test_rhe_halves_go_to_even():
    assert rhe(1, 1) == 0
    assert rhe(3, 1) == 2
    assert rhe(5, 1) == 2
    assert rhe(-1, 1) == 0
    assert rhe(-3, 1) == -2
    assert rhe(-5, 1) == -2
    assert rhe(0x8000, 16) == 0
    assert rhe(0x18000, 16) == 2
    assert rhe(-0x8000, 16) == 0
    assert rhe(-0x18000, 16) == -2


def test_rhe_off_half_rounds_to_nearest():
    assert rhe(0x8001, 16) == 1
    assert rhe(0x7FFF, 16) == 0
    assert rhe(-0x8001, 16) == -1
    assert rhe(-0x7FFF, 16) == 0
    assert rhe(7, 2) == 2
    assert rhe(-7, 2) == -2
    assert rhe(6, 2) == 2
    assert rhe(-6, 2) == -2
    assert rhe(10, 2) == 2
    assert rhe(-10, 2) == -2


def test_rhe_matches_exact_division():
    for shift in (1, 2, 15, 16):
        for value in range(-70000, 70000, 37):
            exact = value / 2 ** shift
            got = rhe(value, shift)
            assert abs(got - exact) <= 0.5
            if abs(got - exact) == 0.5:
                assert got % 2 == 0


def test_rhe_no_shift():
    assert rhe(-12345, 0) == -12345


def test_sat16_limits():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(131071) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768
    assert sat16(-131072) == -32768
    assert sat16(0) == 0


def test_sum_of_extremes_after_scaling():
    assert sat16(rhe(32767 + 32767, 1)) == 32767
    assert sat16(rhe(-32768 - 32768, 1)) == -32768
    assert sat16(rhe(32767 * 2 * 32767 * 2, 16)) == 32767


def test_sample_packing():
    assert pack_sample(1, 0) == 0x00000001
    assert pack_sample(0, 1) == 0x00010000
    assert pack_sample(-1, 0) == 0x0000FFFF
    assert pack_sample(-32768, 32767) == 0x7FFF8000
    for i, q in ((0, 0), (-1, -1), (32767, -32768), (-12345, 23456)):
        assert unpack_sample(pack_sample(i, q)) == (i, q)


def test_sample_range_is_checked():
    for i, q in ((32768, 0), (0, -32769)):
        try:
            pack_sample(i, q)
        except ValueError:
            continue
        raise AssertionError("pack_sample took %d, %d" % (i, q))


def test_beat_packing():
    samples = [(k, -k) for k in range(8)]
    beat = pack_beat(samples)
    assert beat & 0xFFFFFFFF == pack_sample(0, 0)
    assert (beat >> 32) & 0xFFFFFFFF == pack_sample(1, -1)
    assert beat >> 224 == pack_sample(7, -7)
    assert unpack_beat(beat) == samples


def test_bitrev():
    assert bitrev(1, 11) == 1024
    assert bitrev(0b10110, 5) == 0b01101
    assert [bitrev(r, 3) for r in range(8)] == [0, 4, 2, 6, 1, 5, 3, 7]
