import time

import numpy as np
import pytest

from model.cfa_model import (
    BAYER_COLS, Settings, cac, gradient, interpolate, process_window, refine_row,
)


def by_units(raw, col, bypass_refine, bypass_cac, cac_candidates):
    height, width = raw.shape
    rgb = [[interpolate(raw, y, x, col) for x in range(width)] for y in range(height)]
    if not bypass_refine:
        rgb = [refine_row(refine_row(rgb[y], y, col), y, col) for y in range(height)]
    if bypass_cac:
        return np.array(rgb)
    classes = [[gradient(raw, y, x) for x in range(width)] for y in range(height)]
    return np.array([[cac(rgb, classes, y, x, cac_candidates) for x in range(width)]
                     for y in range(height)])


def sample_images(seed):
    rng = np.random.default_rng(seed)
    noise = rng.integers(0, 4096, (7, 18))
    edge = np.clip(rng.integers(1000, 1100, (6, 16)) + (np.arange(16) > 7) * 2500, 0, 4095)
    slope = np.clip(np.add.outer(np.arange(3) * 300, np.arange(20) * 200) + rng.integers(0, 60, (3, 20)), 0, 4095)
    return noise, edge, slope


@pytest.mark.parametrize("col", BAYER_COLS, ids=lambda col: f"col{col:02X}")
@pytest.mark.parametrize("cac_candidates", [5, 9, 17])
def test_flat_image_gives_itself(col, cac_candidates):
    raw = np.full((8, 16), 1234)
    for bypass_refine in (0, 1):
        for bypass_cac in (0, 1):
            rgb = process_window(raw, col, bypass_refine, bypass_cac, cac_candidates)
            assert (rgb == 1234).all()


@pytest.mark.parametrize("col", BAYER_COLS, ids=lambda col: f"col{col:02X}")
@pytest.mark.parametrize("cac_candidates", [5, 9, 17])
def test_window_matches_units(col, cac_candidates):
    for raw in sample_images(col + cac_candidates):
        for bypass_refine in (0, 1):
            for bypass_cac in (0, 1):
                expected = by_units(raw, col, bypass_refine, bypass_cac, cac_candidates)
                assert np.array_equal(process_window(raw, col, bypass_refine, bypass_cac, cac_candidates), expected)


def test_bypass_both_gives_interpolator():
    raw = sample_images(7)[0]
    rgb = process_window(raw, 0x1B, bypass_refine=True, bypass_cac=True)
    assert rgb[3, 5].tolist() == list(interpolate(raw, 3, 5, 0x1B))


def test_stripe_runs_in_time():
    raw = np.random.default_rng(3).integers(0, 4096, (24, 512))
    start = time.perf_counter()
    rgb = process_window(raw, 0xE4)
    assert time.perf_counter() - start < 2.0
    assert rgb.shape == (24, 512, 3)
    assert rgb.min() >= 0 and rgb.max() <= 4095


# SETTINGS

def test_settings_reset_values_are_valid():
    settings = Settings()
    assert settings.valid()
    assert (settings.width, settings.height, settings.first_column) == (512, 64, 0)


@pytest.mark.parametrize("fields, valid", [
    (dict(hps=448, hsz=63), True),
    (dict(hps=450, hsz=63), False),
    (dict(hps=449, hsz=63), True),
    (dict(hsz=15), True),
    (dict(hsz=13), False),
    (dict(hsz=14), True),
    (dict(vsz=7), True),
    (dict(vsz=6), True),
    (dict(vsz=5), False),
    (dict(col=0xB1), True),
    (dict(col=0x4E), True),
    (dict(col=0x1B), True),
    (dict(col=0xD8), False),
    (dict(col=0x00), False),
    (dict(vps=0xFFFF), True),
    (dict(hps=0x10000), True),
])
def test_settings_validity(fields, valid):
    # HSZ and VSZ bit 0 read 1 and HPS bit 0 reads 0
    assert Settings(**fields).valid() is valid
