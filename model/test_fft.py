import cmath
import math
import random

from tx_ifft import float_ifft, ifft, ifft_passes, table_twiddles, twiddle_table
from tx_ifft.accuracy import measure, predicted_rms, worst_case_bound
from tx_ifft.arith import bitrev
from tx_ifft.fft import direct_idft, twiddle_value


def test_float_ifft_matches_direct_sum():
    rng = random.Random(5)
    for n in (2, 8, 32):
        values = [(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(n)]
        fast = float_ifft(values)
        slow = direct_idft(values)
        assert max(abs(a - b) for a, b in zip(fast, slow)) < 1e-12


def test_twiddle_words_and_values():
    table = twiddle_table()
    assert len(table) == 256
    assert all(0 <= word < 1 << 128 for word in table)
    twiddles = table_twiddles(table)
    assert twiddles[0] == (32767, 0)
    assert twiddles[256] == (23170, 23170)
    assert twiddles[512] == (0, 32767)
    assert twiddles[768] == (-23170, 23170)
    assert twiddles[1023] == (-32768, 101)
    # word m holds exponents 4m to 4m + 3, cos low
    assert table[0] & 0xFFFF == 32767
    assert (table[128] >> 16) & 0xFFFF == 32767
    assert table[1] & 0xFFFFFFFF == (twiddles[4][0] & 0xFFFF) | (twiddles[4][1] & 0xFFFF) << 16
    assert (table[1] >> 96) & 0xFFFF == twiddles[7][0] & 0xFFFF


def test_twiddles_are_rounded_exponentials():
    for e, (cos, sin) in enumerate(table_twiddles(twiddle_table())):
        w = cmath.exp(2j * math.pi * e / 2048)
        assert abs(cos - 32768 * w.real) <= 1.0
        assert abs(sin - 32768 * w.imag) <= 0.5 or sin == 32767
        assert (cos, sin) == twiddle_value(e)
        assert cos == min(32767, round(32768 * w.real))


def test_impulse_gives_constant():
    for n in (2048, 1024):
        values = [(0, 0)] * n
        values[0] = (32767, -32768)
        result = ifft(values, n)
        expected = (round(32767 / n), round(-32768 / n))
        assert all(abs(i - expected[0]) <= 1 and abs(q - expected[1]) <= 1 for i, q in result)


def test_single_bin_gives_rotating_tone():
    n = 2048
    values = [(0, 0)] * n
    values[5] = (32000, 0)
    result = ifft(values, n)
    for t in (0, 1, 100, 777, 2047):
        w = 32000 / n * cmath.exp(2j * math.pi * 5 * t / n)
        assert abs(result[t][0] - w.real) < 2 and abs(result[t][1] - w.imag) < 2


def test_passes_store_bit_reversed():
    rng = random.Random(11)
    for n in (2048, 1024):
        count = n.bit_length() - 1
        values = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(n)]
        frames = ifft_passes(values, n)
        assert len(frames) == count
        natural = ifft(values, n)
        for r in range(0, n, 97):
            assert frames[-1][r] == natural[bitrev(r, count)]


def test_first_pass_by_hand():
    n = 1024
    values = [(0, 0)] * n
    values[3] = (101, -7)
    values[3 + 512] = (-50, 20)
    first = ifft_passes(values, n)[0]
    assert first[6] == (26, 6)  # rhe(51, 1), rhe(13, 1)
    d = (151, -27)
    w = twiddle_value(2 * 3)
    t = (d[0] * w[0] - d[1] * w[1], d[0] * w[1] + d[1] * w[0])
    # round() on these exact floats rounds half to even, as rhe does
    assert first[7] == (round(t[0] / 65536), round(t[1] / 65536))


def check_error(n, kind, trials, seed):
    figures = measure(n, kind, trials, seed)
    assert figures["rms"] <= 1.1 * predicted_rms(n), figures
    assert figures["rms"] >= 0.85 * predicted_rms(n), figures
    assert figures["max"] <= 2.5, figures
    assert figures["max"] <= worst_case_bound(n), figures
    assert abs(figures["mean"]) <= 0.02, figures
    return figures


def test_error_2048_full_scale():
    check_error(2048, "full", 6, 21)


def test_error_2048_small():
    check_error(2048, "small", 6, 22)


def test_error_1024_full_scale():
    check_error(1024, "full", 10, 23)


def test_error_1024_small():
    check_error(1024, "small", 10, 24)


def test_inputs_outside_the_disc_saturate():
    figures = measure(2048, "square", 2, 25)
    assert figures["max"] > worst_case_bound(2048)
