import numpy as np
import pytest

from model.cfa_model import (
    BAYER_COLS, cac, cac_estimate, direction_byte, gradient, interpolate, mirror, refine_row, rnd, sat,
)


def ramp(height, width, step_y=0, step_x=0):
    return np.add.outer(np.arange(height) * step_y, np.arange(width) * step_x)


def along(values, direction, height=5, width=16, centre=(2, 8)):
    """Image with values[t + 2] at centre + t * u and the rest copied across u."""
    y, x = centre
    image = np.zeros((height, width), dtype=np.int64)
    if direction == 0:
        image[y - 2:y + 3, :] = np.array(values)[:, None]
    else:
        image[:, x - 2:x + 3] = np.array(values)[None, :]
    return image


def rgb_image(red, green, blue):
    return np.stack([red, green, blue], axis=-1)


# ARITHMETIC

def test_rnd_rounds_half_up_for_negative_values():
    assert rnd(6, 2) == 2
    assert rnd(-6, 2) == -1
    assert rnd(-2, 2) == 0
    assert rnd(-7, 2) == -2
    assert rnd(-5, 2) == -1
    assert rnd(-3, 1) == -1


def test_sat_clamps_to_12_bits():
    assert sat(-1) == 0
    assert sat(0) == 0
    assert sat(4095) == 4095
    assert sat(4096) == 4095


def test_mirror_reads_across_each_edge():
    assert [mirror(i, 8) for i in (-2, -1, 0, 7, 8, 9)] == [2, 1, 0, 7, 6, 5]


# GRADIENT

def test_gradient_flat_image():
    assert gradient(np.full((8, 16), 1234), 4, 8) == (0, 0)


def test_gradient_horizontal_ramp():
    # gh = |700 - 900| + |1600 - 600 - 1000| = 200, gv = 0, gd = ga = 200
    assert gradient(ramp(8, 16, step_x=100), 4, 8) == (1, 6)


@pytest.mark.parametrize("step_y, direction", [(-100, 2), (100, 3)])
def test_gradient_diagonal_ramps(step_y, direction):
    # along the ramp's level lines the gradient is 0, across them 400
    raw = ramp(8, 16, step_y=step_y, step_x=100) + 1000
    assert gradient(raw, 4, 8) == (direction, 400 >> 5)


def test_gradient_strength_saturates_at_63():
    raw = np.zeros((8, 16), dtype=np.int64)
    raw[:, 8:] = 4000
    assert gradient(raw, 4, 8) == (1, 63)


def test_gradient_tie_takes_earlier_class():
    # gh = 200, gv = 10, gd = 10, ga = 300: vertical wins over diagonal
    raw = np.zeros((9, 9), dtype=np.int64)
    raw[4, 3] = 200
    raw[3, 4] = 10
    raw[3, 3] = 10
    raw[3, 5] = 300
    assert gradient(raw, 4, 4) == (1, (200 - 10) >> 5)


@pytest.mark.parametrize("edge, y, x", [("left", 4, 0), ("right", 4, 15), ("top", 0, 8), ("bottom", 7, 8)])
def test_gradient_mirrors_at_each_edge(edge, y, x):
    # index -1 reads 1 and -2 reads 2, so the second difference across the edge is 400
    vertical = edge in ("top", "bottom")
    raw = ramp(8, 16, step_y=100) if vertical else ramp(8, 16, step_x=100)
    assert gradient(raw, y, x) == (0 if vertical else 1, 400 >> 5)


# INTERPOLATOR

@pytest.mark.parametrize("col", BAYER_COLS, ids=lambda col: f"col{col:02X}")
def test_interpolate_linear_ramp_gives_itself(col):
    raw = ramp(8, 16, step_x=100)
    for y, x in ((4, 8), (4, 9), (5, 8), (5, 9)):
        assert interpolate(raw, y, x, col) == (100 * x,) * 3


def test_interpolate_green_saturates_at_4095():
    # Gh = Gv = rnd(6 * 4095, 2) = 6142, clamped
    raw = np.zeros((9, 9), dtype=np.int64)
    for y, x in ((4, 4), (3, 4), (5, 4), (4, 3), (4, 5)):
        raw[y, x] = 4095
    assert interpolate(raw, 4, 4, 0xE4) == (4095, 4095, rnd(8 * 4095 - 2 * 8190, 3))


def test_interpolate_green_saturates_at_0():
    # Gh = Gv = rnd(-2 * 4095, 2) = -2047, clamped
    raw = np.full((9, 9), 4095, dtype=np.int64)
    for y, x in ((4, 4), (3, 4), (5, 4), (4, 3), (4, 5)):
        raw[y, x] = 0
    assert interpolate(raw, 4, 4, 0xE4) == (0, 0, rnd(2 * 8190, 3))


# REFINEMENT

def test_refine_rounds_negative_differences_half_up():
    # RGGB row 0 is R Gr R Gr ...; dR = -1 -2 -1, dB = -1 -3 0
    row = [(99, 100, 99), (98, 100, 97), (99, 100, 100), (100, 100, 100), (100, 100, 100)]
    refined = refine_row(row, 0, 0xE4)
    assert refined[1] == (100 + rnd(-6, 2), 100, 100 + rnd(-7, 2))
    assert refined[1] == (99, 100, 98)


def test_refine_mirrors_at_left_edge_and_keeps_native():
    # at x = 0, d(-1) reads d(1): 2 * -1 - 3 - 3 = -8
    row = [(99, 100, 99), (98, 100, 97), (99, 100, 100), (100, 100, 100), (100, 100, 100)]
    assert refine_row(row, 0, 0xE4)[0] == (99, 100, 98)


def test_refine_saturates():
    # at x = 1, 4000 + rnd(2 * 95 + 2 * 1095, 2) and 100 + rnd(2 * -100 + 2 * -1000, 2)
    high = [(4095, 3000, 4095), (4095, 4000, 4095)] * 3
    low = [(0, 1000, 0), (0, 100, 0)] * 3
    assert refine_row(high, 0, 0xE4)[1] == (4095, 4000, 4095)
    assert refine_row(low, 0, 0xE4)[1] == (0, 100, 0)


# CAC

def test_cac_finds_quarter_pixel_red_shift():
    # smooth edge with red a quarter pixel behind green, searched vertically (class 0)
    # cost(+1) = 179 against cost(0) = 402; S(+1, 0) = rnd(3 * 1499 + 2965, 2) = 1866
    green = along([286, 704, 2000, 3296, 3714], 0)
    red = along([152, 435, 1499, 2965, 3561], 0)
    image = rgb_image(red, green, green)
    classes = np.full(green.shape, direction_byte(0, 0))
    assert cac_estimate(image, classes, 2, 8, 9) == (1, 0)
    assert cac(image, classes, 2, 8, 9) == (1866, 2000, 2000)
    assert cac_estimate(image, classes, 2, 8, 17) == (2, 0)
    assert cac(image, classes, 2, 8, 17) == (1866, 2000, 2000)


def test_cac_finds_half_pixel_shift_both_ways():
    # the same edge shifted by half a pixel either way
    green = along([286, 704, 2000, 3296, 3714], 0)
    classes = np.full(green.shape, direction_byte(0, 0))
    ahead = rgb_image(along([318, 1136, 2664, 3482, 3670], 0), green, green)
    behind = rgb_image(along([130, 318, 1136, 2664, 3482], 0), green, green)
    assert cac_estimate(ahead, classes, 2, 8, 9) == (-2, 0)
    assert cac_estimate(behind, classes, 2, 8, 9) == (2, 0)


def test_cac_tie_picks_negative_offset():
    # cost(-1) = cost(+1) = 125 < cost(0) = 200, searched horizontally (class 1)
    green = along([400, 100, 400, 100, 100], 1)
    red = along([100, 0, 400, 0, 100], 1)
    image = rgb_image(red, green, green)
    classes = np.full(green.shape, direction_byte(1, 0))
    assert cac_estimate(image, classes, 2, 8, 9) == (-1, 0)
    assert cac(image, classes, 2, 8, 9) == (300, 400, 400)


def test_cac_tie_picks_smaller_offset():
    # cost(+1) = cost(+2) = 200, every other candidate 300 or more
    green = along([400, 400, 400, 400, 200], 1)
    red = along([400, 100, 100, 400, 0], 1)
    image = rgb_image(red, green, green)
    classes = np.full(green.shape, direction_byte(1, 0))
    assert cac_estimate(image, classes, 2, 8, 9) == (1, 0)
    assert cac(image, classes, 2, 8, 9) == (175, 400, 400)


def test_cac_clamps_only_at_transitions():
    # winner +2 gives S(+2, 0) = 450, above the green range 100 to 400 of taps -1 to 1
    green = along([100, 100, 400, 400, 400], 0)
    red = along([100, 100, 100, 800, 400], 0)
    image = rgb_image(red, green, green)
    assert cac_estimate(image, np.full(green.shape, direction_byte(0, 31)), 2, 8, 9) == (2, 0)
    assert cac(image, np.full(green.shape, direction_byte(0, 31)), 2, 8, 9) == (450, 400, 400)
    assert cac(image, np.full(green.shape, direction_byte(0, 32)), 2, 8, 9) == (400, 400, 400)


def test_cac_mirrors_taps_at_top_edge():
    # at row 0, rows -1 and -2 read rows 1 and 2: cost(0) = 800 and cost(+1) = 1000
    green = along([0, 0, 0, 1600, 3200], 0)
    red = along([0, 0, 0, 1200, 2800], 0)
    image = rgb_image(red, green, green)[2:]
    classes = [[(0, 0)] * 16 for _ in range(3)]
    assert cac_estimate(image, classes, 0, 8, 9) == (0, 0)
