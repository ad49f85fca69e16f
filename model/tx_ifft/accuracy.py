"""Error of the fixed-point IFFT against the floating-point one, in output LSB."""

import math
import random

from .fft import float_ifft, ifft, passes_for

SUM_VARIANCE = 1.0 / 8.0
PRODUCT_VARIANCE = 1.0 / 12.0


def axis_share(n, p):
    """Share of pass p's butterflies whose twiddle lies on an axis (w(0) or w(512))."""
    distinct = (n // 2) >> p
    return min(1.0, 2.0 / distinct)


def predicted_rms(n):
    """Rounding noise per output component.

    A sum output rounds s / 2 with error 0 or 1/2 (variance 1/8). A product
    output rounds to 2**-16 of an LSB, which is close to uniform (variance
    1/12), except where the twiddle lies on an axis: w(0) is 32,767 / 32,768,
    so d times it is a half LSB short of d / 2 for odd d and rounds like a sum
    (variance 1/8). Each later pass halves the variance, so pass p adds its
    share times 2**-(P - 1 - p).
    """
    count = passes_for(n)
    total = 0.0
    for p in range(count):
        axis = axis_share(n, p)
        product = axis * SUM_VARIANCE + (1.0 - axis) * PRODUCT_VARIANCE
        total += (SUM_VARIANCE + product) / 2.0 * 2.0 ** -(count - 1 - p)
    return math.sqrt(total)


def worst_case_bound(n):
    """Largest output error magnitude that the arithmetic allows, with |input| <= 32,767.

    A pass passes on the largest incoming error magnitude times at most
    |w| <= 1 + 2**-15 and adds its own rounding (1/2 per component, 0.71 in
    magnitude) and the twiddle's quantization. The twiddle error is at most
    2**-15 in magnitude (w(0) = 32,767), against a difference of at most
    65,534, halved, which is 1 LSB. Saturation only moves a value towards the
    exact one, since exact intermediate values stay within the input's disc.
    """
    count = passes_for(n)
    growth = 1.0 + 2.0 ** -15
    step = math.sqrt(0.5) + 1.0
    bound = 0.0
    for _ in range(count):
        bound = bound * growth + step
    return bound


def random_input(n, kind, rng):
    if kind == "full":
        values = []
        for _ in range(n):
            radius = 32767.0 * math.sqrt(rng.random())
            angle = 2.0 * math.pi * rng.random()
            i = int(radius * math.cos(angle))
            q = int(radius * math.sin(angle))
            values.append((i, q))
        return values
    if kind == "small":
        return [(rng.randint(-64, 63), rng.randint(-64, 63)) for _ in range(n)]
    if kind == "square":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(n)]
    raise ValueError("kind is full, small or square")


def measure(n, kind, trials, seed=1):
    """RMS, largest and mean error per component over random inputs."""
    rng = random.Random(seed)
    total = 0.0
    mean = 0.0
    largest = 0.0
    count = 0
    for _ in range(trials):
        values = random_input(n, kind, rng)
        fixed = ifft(values, n)
        exact = float_ifft(values)
        for (i, q), value in zip(fixed, exact):
            for error in (i - value.real, q - value.imag):
                total += error * error
                mean += error
                largest = max(largest, abs(error))
                count += 1
    return {
        "n": n,
        "kind": kind,
        "trials": trials,
        "rms": math.sqrt(total / count),
        "max": largest,
        "mean": mean / count,
        "predicted_rms": predicted_rms(n),
        "bound": worst_case_bound(n),
    }
