from tx_ifft import crs_mask, lte_subcarrier


def reference_crs(symbol, mbsfn, ports, cell_shift):
    """LTE CRS subcarriers of one symbol, port by port as TS 36.211 section 6.10.1.2 gives them."""
    if mbsfn and symbol >= 2:
        return set()
    l = symbol % 7
    slot = symbol // 7
    shift = cell_shift % 6
    found = set()
    for port in range(ports):
        if port < 2:
            if l not in (0, 4):
                continue
            v = (0 if l == 0 else 3) if port == 0 else (3 if l == 0 else 0)
        else:
            if l != 1:
                continue
            v = 3 * (slot % 2) + (3 if port == 3 else 0)
        if mbsfn and symbol == 1 and port < 2:
            continue
        found.update(6 * m + (v + shift) % 6 for m in range(200))
    return found


def lte_frequency(k):
    """Frequency of LTE subcarrier k in 15 kHz units from the unused DC subcarrier."""
    return k - 600 if k < 600 else k - 599


def nr_frequency(bin_index, size):
    signed = bin_index if bin_index < size // 2 else bin_index - size
    return signed * (2048 // size)


def test_subcarrier_map_follows_frequency():
    by_frequency = {lte_frequency(k): k for k in range(1200)}
    for size in (2048, 1024):
        for n in range(size):
            assert lte_subcarrier(n, size) == by_frequency.get(nr_frequency(n, size)), (size, n)


def test_against_per_port_reference():
    for size in (2048, 1024):
        for symbol in (0, 1, 2, 4, 6, 7, 8, 11, 13):
            for mbsfn in (0, 1):
                for code, ports in ((0, 1), (1, 2), (2, 4)):
                    for shift in (0, 1, 2, 3, 5, 6, 7):
                        crs = reference_crs(symbol, mbsfn, ports, shift)
                        for n in range(size):
                            k = lte_subcarrier(n, size)
                            expected = k is not None and k in crs
                            assert crs_mask(n, size, symbol, mbsfn, code, shift) == expected, \
                                (size, symbol, mbsfn, ports, shift, n)


def test_example_30_khz_mbsfn_two_ports():
    assert crs_mask(2, 1024, 0, 1, 1, 0)
    assert not crs_mask(1, 1024, 0, 1, 1, 0)
    assert lte_subcarrier(2, 1024) == 603
    assert lte_subcarrier(1, 1024) == 601


def test_band_edges_and_dc_at_15_khz():
    assert lte_subcarrier(0, 2048) is None
    assert lte_subcarrier(1, 2048) == 600
    assert lte_subcarrier(600, 2048) == 1199
    assert lte_subcarrier(601, 2048) is None
    assert lte_subcarrier(1447, 2048) is None
    assert lte_subcarrier(1448, 2048) == 0
    assert lte_subcarrier(2047, 2048) == 599
    # one port, shift 0, symbol 0: k mod 6 = 0
    assert crs_mask(1448, 2048, 0, 0, 0, 0)
    assert not crs_mask(1, 2048, 0, 0, 0, 1)
    assert crs_mask(1, 2048, 0, 0, 0, 0 + 600 % 6)
    assert crs_mask(600, 2048, 0, 0, 0, 1199 % 6)
    assert crs_mask(2047, 2048, 0, 0, 0, 599 % 6)
    for shift in range(6):
        for ports in (0, 1, 2):
            for n in (0, 601, 1000, 1447):
                assert not crs_mask(n, 2048, 0, 0, ports, shift)


def test_bin_603_beyond_the_band_is_kept():
    # one port, shift 2: 603 + 599 = 1,202 and 1,202 mod 6 = 2, but LTE has no subcarrier there
    assert not crs_mask(603, 2048, 0, 0, 0, 2)
    assert crs_mask(597, 2048, 0, 0, 0, 2)


def test_ports_code_3_turns_masking_off():
    for symbol in (0, 1, 4):
        for n in range(2048):
            assert not crs_mask(n, 2048, symbol, 0, 3, 0)


def test_shift_taken_modulo_6():
    for size in (2048, 1024):
        for n in range(size):
            assert crs_mask(n, size, 0, 0, 0, 6) == crs_mask(n, size, 0, 0, 0, 0)
            assert crs_mask(n, size, 4, 0, 0, 7) == crs_mask(n, size, 4, 0, 0, 1)


def test_mbsfn_masks_only_the_control_region():
    for n in range(2048):
        assert not crs_mask(n, 2048, 4, 1, 2, 0)
        assert not crs_mask(n, 2048, 7, 1, 1, 0)
        assert not crs_mask(n, 2048, 1, 1, 1, 0)
    assert crs_mask(1448, 2048, 1, 1, 2, 0)
    assert crs_mask(1448, 2048, 0, 1, 0, 0)


def test_counts_of_zeroed_bins():
    def count(size, symbol, mbsfn, code, shift):
        return sum(crs_mask(n, size, symbol, mbsfn, code, shift) for n in range(size))
    assert count(2048, 0, 0, 0, 0) == 200
    assert count(2048, 4, 0, 0, 1) == 200
    assert count(2048, 0, 0, 1, 0) == 400
    assert count(2048, 1, 0, 2, 0) == 400
    assert count(2048, 2, 0, 2, 0) == 0
    # at 30 kHz every second LTE subcarrier is an NR bin
    assert count(1024, 0, 0, 1, 0) == 200
