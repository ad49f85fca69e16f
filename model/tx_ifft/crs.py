"""NR elements that fall on the LTE cell-specific reference signal."""

PORTS_OFF = 3
PORT_COUNTS = {0: 1, 1: 2, 2: 4}


def lte_subcarrier(bin_index, size):
    """LTE subcarrier k (0 to 1,199) at an NR bin, or None outside LTE's band and at DC."""
    if size == 2048:
        if 1 <= bin_index <= 600:
            return bin_index + 599
        if 1448 <= bin_index <= 2047:
            return bin_index - 1448
        return None
    if size == 1024:
        if 1 <= bin_index <= 300:
            return 2 * bin_index + 599
        if 724 <= bin_index <= 1023:
            return 2 * bin_index - 1448
        return None
    raise ValueError("size must be 2,048 or 1,024")


def crs_subcarrier(k, symbol, mbsfn, ports_code, cell_shift):
    """True when LTE subcarrier k of this window carries CRS."""
    if ports_code == PORTS_OFF:
        return False
    ports = PORT_COUNTS[ports_code]
    shift = cell_shift % 6
    if mbsfn:
        if not (symbol == 0 or (symbol == 1 and ports == 4)):
            return False
    l = symbol % 7
    if ports == 1:
        if l == 0:
            return k % 6 == shift
        if l == 4:
            return k % 6 == (shift + 3) % 6
        return False
    lines = (0, 4) if ports == 2 else (0, 1, 4)
    return l in lines and k % 3 == shift % 3


def crs_mask(bin_index, size, symbol, mbsfn, ports_code, cell_shift):
    """True when the NR element at this bin is zeroed."""
    k = lte_subcarrier(bin_index, size)
    if k is None:
        return False
    return crs_subcarrier(k, symbol, mbsfn, ports_code, cell_shift)


def apply_crs(samples, symbol, mbsfn, ports_code, cell_shift):
    size = len(samples)
    return [(0, 0) if crs_mask(n, size, symbol, mbsfn, ports_code, cell_shift) else value
            for n, value in enumerate(samples)]
