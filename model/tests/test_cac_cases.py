import numpy as np
import pytest

from model.cfa_model import (
    CAC_STEP, cac, cac_estimate, cac_image, colour, direction_byte, gradient, gradient_image, interpolate,
    interpolate_image, is_green, rnd, sat,
)

CENTRE = (3, 3)


def spec_sample(taps, offset, t, half):
    size, sign = abs(offset), (offset > 0) - (offset < 0)
    return rnd((half - size) * taps[t + 2] + size * taps[t + 2 + sign], half.bit_length() - 1)


def cost_table(taps, greens, cac_candidates, anchored=True):
    half = (cac_candidates - 1) // 2
    table = {}
    for offset in range(-half, half + 1):
        anchor = spec_sample(taps, offset, 0, half) - greens[2] if anchored else 0
        table[offset] = sum(abs(spec_sample(taps, offset, t, half) - greens[t + 2] - anchor)
                            for t in (-1, 0, 1))
    return table


def tie_rule_winner(table):
    return min(table, key=lambda offset: (table[offset], abs(offset), offset > 0))


def taps_image(red, green, blue, direction):
    """7 x 7 RGB image whose taps along the class's step are the given profiles."""
    y, x = CENTRE
    step_y, step_x = CAC_STEP[direction]
    image = np.empty((7, 7, 3), dtype=np.int64)
    image[...] = (red[2], green[2], blue[2])
    for t in range(-2, 3):
        image[y + t * step_y, x + t * step_x] = (red[t + 2], green[t + 2], blue[t + 2])
    return image


def classes(direction, strength=0, shape=(7, 7)):
    return np.full(shape, direction), np.full(shape, strength)


# COLOURED EDGE WITHOUT ABERRATION

GREEN_EDGE = [100, 100, 550, 1000, 1000]
RED_EDGE = [value + 300 for value in GREEN_EDGE]
BLUE_EDGE = [value - 200 for value in GREEN_EDGE]


@pytest.mark.parametrize("cac_candidates", [5, 9, 17])
@pytest.mark.parametrize("direction", [0, 1, 2, 3])
def test_coloured_edge_without_aberration_keeps_offset_zero(direction, cac_candidates):
    for taps in (RED_EDGE, BLUE_EDGE):
        unanchored = cost_table(taps, GREEN_EDGE, cac_candidates, anchored=False)
        assert tie_rule_winner(unanchored) != 0

    image = taps_image(RED_EDGE, GREEN_EDGE, BLUE_EDGE, direction)
    packed = np.full((7, 7), direction_byte(direction, 0))
    assert cac_estimate(image, packed, *CENTRE, cac_candidates) == (0, 0)
    assert cac(image, packed, *CENTRE, cac_candidates) == (850, 550, 350)
    corrected = cac_image(image, *classes(direction), cac_candidates)
    assert corrected[CENTRE].tolist() == [850, 550, 350]


# TIE RULE

@pytest.mark.parametrize("cac_candidates, taps, tied, winner", [
    (5, (0, 300, 100, 0, 200), [-1, 1], -1),
    (9, (0, 300, 100, 0, 200), [-2, -1, 1, 2], -1),
    (9, (0, 200, 100, 300, 0), [-2, 1, 2], 1),
    (17, (0, 200, 100, 300, 200), [-5, -4, -3, 3, 4, 5], -3),
    (17, (100, 0, 800, 100, 100), [-4, 4, 5], -4),
    (9, (300, 300, 300, 300, 300), list(range(-4, 5)), 0),
])
def test_equal_costs_pick_smallest_then_negative_offset(cac_candidates, taps, tied, winner):
    greens = [200] * 5
    table = cost_table(taps, greens, cac_candidates)
    assert [offset for offset in table if table[offset] == min(table.values())] == tied

    image = taps_image(taps, greens, taps, 1)
    packed = np.full((7, 7), direction_byte(1, 0))
    assert cac_estimate(image, packed, *CENTRE, cac_candidates) == (winner, winner)
    expected = spec_sample(taps, winner, 0, (cac_candidates - 1) // 2)
    assert cac_image(image, *classes(1), cac_candidates)[CENTRE].tolist() == [expected, 200, expected]


# CLASS ACROSS AN EDGE

def step_edge(height=8, width=16):
    raw = np.full((height, width), 100, dtype=np.int64)
    raw[:, width // 2:] = 1000
    return raw


def ramp_edge(position, height=8, width=20):
    # Pixels average a 3-pixel ramp over their area. Point samples would lie on the ramp's
    # straight part, where a shift looks like a level change and costs nothing.
    area = np.linspace(-0.5, 0.5, 201)
    columns = np.arange(width)[:, None] + area[None, :]
    row = np.round((100 + 900 * np.clip((columns - position) / 3 + 0.5, 0, 1)).mean(axis=1))
    return np.tile(row.astype(np.int64), (height, 1))


def crossing(row, level=550):
    for x in range(len(row) - 1):
        if row[x] < level <= row[x + 1]:
            return x + (level - row[x]) / (row[x + 1] - row[x])
    raise ValueError("the row does not cross the level")


def oriented(image, vertical):
    return image if vertical else np.swapaxes(image, 0, 1)


@pytest.mark.parametrize("vertical, direction", [(True, 1), (False, 0)])
def test_step_edge_gives_smooth_class_and_its_green_estimate(vertical, direction):
    raw = oriented(step_edge(), vertical)
    found, strength = gradient_image(raw)
    edge = (slice(None), slice(6, 10)) if vertical else (slice(6, 10), slice(None))
    assert (found[edge] == direction).all()
    assert (strength[edge] >= 28).all()

    checked = 0
    for along in range(2, 6):
        for across in (7, 8):
            y, x = (along, across) if vertical else (across, along)
            assert gradient(raw, y, x) == (direction, strength[y, x])

            def p(dy, dx):
                return int(raw[y + dy, x + dx])

            gh = sat(rnd(2 * p(0, -1) + 2 * p(0, 1) + 2 * p(0, 0) - p(0, -2) - p(0, 2), 2))
            gv = sat(rnd(2 * p(-1, 0) + 2 * p(1, 0) + 2 * p(0, 0) - p(-2, 0) - p(2, 0), 2))
            gm = rnd(gh + gv, 1)
            smooth, sharp = (gv, gh) if vertical else (gh, gv)
            weight = (int(strength[y, x]) + 1) >> 2
            for col in (0xE4, 0x1B):
                if is_green(colour(col, y, x)):
                    continue
                green = interpolate(raw, y, x, col)[1]
                assert green == rnd(weight * smooth + (16 - weight) * gm, 4)
                assert green != rnd(weight * sharp + (16 - weight) * gm, 4)
                checked += 1
    assert checked == 8

    rgb = interpolate_image(raw, 0xE4, found, strength)
    assert all(rgb[y, x].tolist() == list(interpolate(raw, y, x, 0xE4))
               for y in range(raw.shape[0]) for x in range(raw.shape[1]))


@pytest.mark.parametrize("cac_candidates", [5, 9, 17])
@pytest.mark.parametrize("shift", [-1, -0.5, -0.25, 0.25, 0.5, 1])
@pytest.mark.parametrize("vertical, direction", [(True, 1), (False, 0)])
def test_shifted_red_is_found_across_the_edge(vertical, direction, shift, cac_candidates):
    green_row = ramp_edge(9.5)[0]
    red_row = ramp_edge(9.5 + shift)[0]
    green = oriented(ramp_edge(9.5), vertical)
    red = oriented(ramp_edge(9.5 + shift), vertical)
    rgb = np.stack([red, green, green], axis=-1)
    found, strength = gradient_image(green)
    packed = (found << 6) | strength

    line = 4
    centres = [(line, x) if vertical else (x, line) for x in range(20)]
    assert {int(found[centre]) for centre in centres[6:14]} == {direction}
    assert CAC_STEP[direction] == ((0, 1) if vertical else (1, 0))

    offsets = [cac_estimate(rgb, packed, *centre, cac_candidates) for centre in centres]
    assert all(blue == 0 for _, blue in offsets)
    sign = 1 if shift > 0 else -1
    assert all(red * sign >= 0 for red, _ in offsets)
    assert any(red != 0 for red, _ in offsets)

    along_edge = np.full(found.shape, direction_byte(1 - direction, 0))
    assert all(cac_estimate(rgb, along_edge, *centre, cac_candidates) == (0, 0) for centre in centres)

    corrected = cac_image(rgb, found, strength, cac_candidates)
    corrected_row = np.array([corrected[centre][0] for centre in centres])
    assert abs(crossing(corrected_row) - crossing(green_row)) < abs(crossing(red_row) - crossing(green_row))
    assert [corrected[centre][2] for centre in centres] == green_row.tolist()
