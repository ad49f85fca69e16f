from tx_ifft import group_burst, samples_from_beats, summation, summation_samples
from tx_ifft.fft import ifft

HALF = (16384, 0)


def indexed(n, scale=1):
    return [(scale * k, -scale * k) for k in range(n)]


def test_burst_lengths():
    lte = [(0, 0)] * 2048
    for numerology, parts in ((0, [[(0, 0)] * 2048]), (1, [[(0, 0)] * 1024] * 2)):
        phases = [(32767, 0)] * len(parts)
        assert len(summation(lte, parts, phases, True, numerology)) == 276
        assert len(summation(lte, parts, phases, False, numerology)) == 274


def test_lte_prefix_positions():
    lte = indexed(2048)
    for long, prefix in ((True, 160), (False, 144)):
        out = summation_samples(lte, [None], [(0, 0)], long, 0)
        assert out[0] == lte[2048 - prefix]
        assert out[prefix - 1] == lte[2047]
        assert out[prefix] == lte[0]
        assert out[-1] == lte[2047]


def test_nr_15_khz_prefix_positions():
    nr = indexed(2048, 2)
    for long, prefix in ((True, 160), (False, 144)):
        out = summation_samples(None, [nr], [HALF], long, 0)
        assert out[0] == (2048 - prefix, -(2048 - prefix))
        assert out[prefix] == (0, 0)
        assert out[prefix + 1] == (1, -1)
        assert out[-1] == (2047, -2047)


def test_nr_30_khz_two_symbols():
    first = indexed(1024, 2)
    second = [(2 * k + 4000, 0) for k in range(1024)]
    for long, prefix in ((True, 88), (False, 72)):
        out = summation_samples(None, [first, second], [HALF, HALF], long, 1)
        assert len(out) == (2208 if long else 2192)
        assert out[0] == (1024 - prefix, -(1024 - prefix))
        assert out[prefix] == (0, 0)
        assert out[prefix + 1023] == (1023, -1023)
        assert out[prefix + 1024] == (2000 + 1024 - 72, 0)
        assert out[prefix + 1024 + 72] == (2000, 0)
        assert out[-1] == (2000 + 1023, 0)


def test_each_nr_symbol_has_its_phase_word():
    first = [(1000, 0)] * 1024
    second = [(1000, 0)] * 1024
    out = summation_samples(None, [first, second], [(16384, 0), (0, 16384)], True, 1)
    assert out[0] == (500, 0)
    assert out[88 + 1023] == (500, 0)
    assert out[88 + 1024] == (0, 500)


def test_phase_product_rounds_half_to_even():
    lte = [(0, 0)] * 2048
    for value, expected in ((3, 2), (5, 2), (-3, -2), (-5, -2), (1, 0), (7, 4)):
        nr = [(value, 0)] * 2048
        assert summation_samples(lte, [nr], [HALF], True, 0)[0] == (expected, 0)


def test_complex_phase_product():
    nr = [(100, 200)] * 2048
    assert summation_samples(None, [nr], [(0, 32767)], False, 0)[5] == (-200, 100)
    nr = [(-32768, -32768)] * 2048
    assert summation_samples(None, [nr], [(-32768, -32768)], False, 0)[0] == (0, 32767)


def test_sum_saturates():
    lte = [(32767, -32768)] * 2048
    nr = [(2000, -2000)] * 2048
    assert summation_samples(lte, [nr], [HALF], True, 0)[7] == (32767, -32768)
    lte = [(-30000, 30000)] * 2048
    assert summation_samples(lte, [nr], [HALF], True, 0)[7] == (-29000, 29000)


def test_zero_flags_and_missing_parts():
    lte = [(7, 7)] * 2048
    nr = [(4000, 0)] * 2048
    out = summation_samples(lte, [nr], [HALF], True, 0, lte_zero=True)
    assert set(out) == {(2000, 0)}
    out = summation_samples(lte, [nr], [HALF], True, 0, nr_zero=(True, False))
    assert set(out) == {(7, 7)}
    first = [(4000, 0)] * 1024
    out = summation_samples(lte, [first, None], [HALF, HALF], False, 1)
    assert out[72 + 1023] == (2007, 7)
    assert out[72 + 1024] == (7, 7)


def test_group_burst_applies_crs_to_nr_only():
    lte = [(0, 0)] * 2048
    lte[1448] = (2048, 0)
    nr = [(0, 0)] * 2048
    nr[1448] = (2048 * 2, 0)
    # one port, shift 0, symbol 0: k = 0 is a CRS, so the NR element goes
    beats = group_burst(lte, [nr], [HALF], 0, 0, 0, ports_code=0, cell_shift=0)
    expected = summation(ifft(lte, 2048), [None], [HALF], True, 0)
    assert beats == expected
    beats = group_burst(lte, [nr], [HALF], 0, 0, 0, ports_code=3, cell_shift=0)
    assert beats != expected
    assert samples_from_beats(beats)[160] == (2, 0)
