import numpy as np

SMALLEST_NORMAL = np.float32(2.0 ** -126)
ONE = np.float32(1.0)
QUIET_NAN = 0x7FC00000


def flush(values):
    """Flush subnormal values to zero, keeping their sign."""
    values = np.asarray(values, dtype=np.float32)
    tiny = np.abs(values) < SMALLEST_NORMAL
    return np.where(tiny, np.copysign(np.float32(0.0), values), values).astype(np.float32)


def canonical(values):
    """Every NaN as the block's one pattern, whatever sign and payload numpy gave it."""
    values = np.asarray(values, dtype=np.float32)
    return np.where(np.isnan(values), from_bits(QUIET_NAN), values).astype(np.float32)


def multiply_subtract(a, b, c):
    """round(a - round(b * c)), operands and both results flushed."""
    with np.errstate(over="ignore", invalid="ignore"):
        product = flush(flush(b) * flush(c))
        return canonical(flush(flush(a) - product))


def subtract(a, b):
    with np.errstate(over="ignore", invalid="ignore"):
        return canonical(flush(flush(a) - flush(b)))


def reciprocal(x):
    with np.errstate(divide="ignore", over="ignore", invalid="ignore"):
        return canonical(flush(ONE / flush(x)))


def multiply(a, b):
    with np.errstate(over="ignore", invalid="ignore"):
        return canonical(flush(flush(a) * flush(b)))


def to_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def from_bits(words):
    return np.asarray(words, dtype=np.uint32).view(np.float32)


def to_float32(values):
    """Round float64 values to FP32 (nearest even) and flush subnormals."""
    return flush(np.asarray(values, dtype=np.float64).astype(np.float32))
