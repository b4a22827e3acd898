"""Integer arithmetic of the receive units."""

import numpy as np

BARKER = np.array([1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1], dtype=np.int64)

METRIC_SHIFT = 2

# tan(11.25 deg) and tan(33.75 deg) in units of 1/256
ANGLE_TAN_LOW = 51
ANGLE_TAN_HIGH = 171


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def divide_round(value, divisor):
    # Half up, like the shifts: floor((value + divisor / 2) / divisor).
    return (value + divisor // 2) // divisor


def rotate(re, im, quarter_turns):
    """Multiply by j**quarter_turns, exactly."""
    turns = quarter_turns & 3
    if turns == 0:
        return re, im
    if turns == 1:
        return -im, re
    if turns == 2:
        return -re, -im
    return im, -re


def angle16(re, im):
    """Angle of (re, im) in sixteenths of a turn, 0 to 15.

    The first quadrant is split by four comparisons against the sector
    boundaries at 11.25, 33.75, 56.25 and 78.75 degrees, and the other
    quadrants are reflections of it. A point on a boundary goes to the
    sector nearer the axis it is folded onto.
    """
    re = int(re)
    im = int(im)
    x = abs(re)
    y = abs(im)
    sector = 0
    sector += 256 * y > ANGLE_TAN_LOW * x
    sector += 256 * y > ANGLE_TAN_HIGH * x
    sector += ANGLE_TAN_HIGH * y > 256 * x
    sector += ANGLE_TAN_LOW * y > 256 * x
    if re >= 0 and im >= 0:
        return sector & 15
    if re < 0 and im >= 0:
        return (8 - sector) & 15
    if re < 0:
        return (8 + sector) & 15
    return (16 - sector) & 15


def quadrant(angle):
    """Nearest quarter turn of an angle in sixteenths, ties counter-clockwise."""
    return ((angle + 2) >> 2) & 3


def metric(re, im, shift=METRIC_SHIFT):
    """max(|I|, |Q|) + min(|I|, |Q|) / 2**shift, rounded down."""
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> shift)
