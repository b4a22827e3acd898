import math

import numpy as np

from cckrx_model.fixed import angle16, divide_round, metric, quadrant, round_shift, saturate


def point(degrees, radius=1000):
    return (round(radius * math.cos(math.radians(degrees))),
            round(radius * math.sin(math.radians(degrees))))


def test_angle16_sector_centres():
    for sector in range(16):
        assert angle16(*point(22.5 * sector)) == sector


def test_angle16_either_side_of_every_boundary():
    for sector in range(16):
        boundary = 22.5 * sector + 11.25
        assert angle16(*point(boundary - 0.5, 100000)) == sector
        assert angle16(*point(boundary + 0.5, 100000)) == (sector + 1) % 16


def test_angle16_axes_and_zero():
    assert angle16(0, 0) == 0
    assert angle16(5, 0) == 0
    assert angle16(0, 5) == 4
    assert angle16(-5, 0) == 8
    assert angle16(0, -5) == 12


def test_quadrant_rounds_ties_counter_clockwise():
    expected = [0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 0, 0]
    assert [quadrant(angle) for angle in range(16)] == expected


def test_metric_rounds_down():
    assert metric(-7, 6) == 8
    assert metric(6, -7) == 8
    assert metric(-7, 6, 1) == 10
    assert list(metric(np.array([4, -9]), np.array([-3, 5]))) == [4, 10]


def test_rounding_is_half_up():
    assert round_shift(512, 10) == 1
    assert round_shift(511, 10) == 0
    assert round_shift(-512, 10) == 0
    assert round_shift(-513, 10) == -1
    assert divide_round(33, 66) == 1
    assert divide_round(-33, 66) == 0
    assert divide_round(-34, 66) == -1


def test_saturate():
    assert saturate(40000, 16) == 32767
    assert saturate(-40000, 16) == -32768
    assert list(saturate(np.array([9000, -9000, 5]), 14)) == [8191, -8192, 5]
