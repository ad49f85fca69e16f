"""Phase compensation, cyclic prefixes and the saturating sum of one burst."""

from .arith import beats_from_samples, complex_product, rhe, sat16
from .crs import apply_crs
from .fft import ifft
from . import packets
from .packets import LONG_WINDOW, SHORT_WINDOW

LTE_SIZE = 2048
NR30_SIZE = 1024


def prefixes(long_window, numerology):
    """(LTE prefix, NR prefixes) in samples."""
    length = LONG_WINDOW if long_window else SHORT_WINDOW
    lte_prefix = length - LTE_SIZE
    if numerology == 0:
        return lte_prefix, (lte_prefix,)
    return lte_prefix, (88 if long_window else 72, 72)


def summation_samples(lte, nr_parts, phases, long_window, numerology,
                      lte_zero=False, nr_zero=(False, False)):
    """The burst's samples; a part given as None counts as zero."""
    length = LONG_WINDOW if long_window else SHORT_WINDOW
    lte_prefix, nr_prefixes = prefixes(long_window, numerology)
    lte_zero = lte_zero or lte is None
    count = 1 if numerology == 0 else 2
    zero = [nr_zero[k] or k >= len(nr_parts) or nr_parts[k] is None for k in range(count)]
    out = []
    for t in range(length):
        lte_i, lte_q = (0, 0) if lte_zero else lte[(t - lte_prefix) % LTE_SIZE]
        if numerology == 0:
            index, offset = 0, (t - lte_prefix) % LTE_SIZE
        elif t < nr_prefixes[0] + NR30_SIZE:
            index, offset = 0, (t - nr_prefixes[0]) % NR30_SIZE
        else:
            index = 1
            offset = (t - nr_prefixes[0] - NR30_SIZE - nr_prefixes[1]) % NR30_SIZE
        if zero[index]:
            r_i = r_q = 0
        else:
            product = complex_product(nr_parts[index][offset], phases[index])
            r_i = rhe(product[0], 15)
            r_q = rhe(product[1], 15)
        out.append((sat16(lte_i + r_i), sat16(lte_q + r_q)))
    return out


def summation(lte, nr_parts, phases, long_window, numerology,
              lte_zero=False, nr_zero=(False, False)):
    """The burst as 256-bit beats, 276 in a long window and 274 in a short one.

    lte and nr_parts hold natural-order time samples (the IFFT results), and
    phases the (cos, sin) word of each NR part.
    """
    return beats_from_samples(summation_samples(lte, nr_parts, phases, long_window,
                                                numerology, lte_zero, nr_zero))


def group_burst(lte, nr_parts, phases, symbol, mbsfn, numerology,
                ports_code=3, cell_shift=0, table=None):
    """A group's burst from its elements: CRS zeroing, the transforms and the sum.

    lte and nr_parts hold elements in bin order, None for a part taken as zero.
    """
    size = LTE_SIZE if numerology == 0 else NR30_SIZE
    if len(nr_parts) != (1 if numerology == 0 else 2):
        raise ValueError("numerology %d has %s NR parts" % (numerology, 1 + numerology))
    lte_time = None if lte is None else ifft(lte, LTE_SIZE, table)
    nr_time = []
    for part in nr_parts:
        if part is None:
            nr_time.append(None)
            continue
        if len(part) != size:
            raise ValueError("an NR part at numerology %d has %d elements" % (numerology, size))
        masked = apply_crs(part, symbol, mbsfn, ports_code, cell_shift)
        nr_time.append(ifft(masked, len(masked), table))
    return summation(lte_time, nr_time, phases, packets.long_window(symbol), numerology)
