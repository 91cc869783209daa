import numpy as np
import pytest

from model.cfa_model import (
    IDLE_BEAT, LINE_CYCLES, PortModel, Settings, STRIPE_PIXELS, pack_rgb, process_stripe, process_window,
    stripe_inputs,
)

LINES = 24
COLUMNS = 1000
CAC_CANDIDATES = 17

# windows by first image column
# The odd VPS takes COL with its rows swapped, so the image keeps one colour layout.
STRIPES = {
    0: Settings(col=0xE4, vps=4, vsz=15, hps=6, hsz=499),
    244: Settings(col=0x4E, vps=5, vsz=13, hps=6, hsz=499),
    488: Settings(col=0xE4, vps=4, vsz=15, hps=8, hsz=495),
}


def textured_image(seed=11):
    rng = np.random.default_rng(seed)
    lines, columns = np.mgrid[0:LINES, 0:COLUMNS]
    image = 800 + 3 * columns % 900 + 30 * lines + rng.integers(-150, 150, (LINES, COLUMNS))
    image[:, 500:] += 1000
    image[12:, 250:760] -= 600
    image[(columns - 2 * lines) % 97 < 6] += 600
    image += rng.integers(0, 4096, (LINES, COLUMNS)) * (rng.random((LINES, COLUMNS)) < 0.05)
    return np.clip(image, 0, 4095).astype(np.int64)


def run_frame(stripe, settings):
    start = 5
    beats = [IDLE_BEAT] * start + stripe_inputs(stripe) + [IDLE_BEAT] * (5 * LINE_CYCLES)
    result = PortModel(CAC_CANDIDATES, latency=24).run(beats, lambda cycle: settings)
    assert result.status == []
    assert len(result.outputs) == settings.height * settings.width // 2

    pixels = {}
    for output in result.outputs:
        line, pair = divmod(output.in_cycle - start, LINE_CYCLES)
        pixels[line, 2 * pair] = output.data0
        pixels[line, 2 * pair + 1] = output.data1
    return pixels


def interior(line, column):
    return 4 <= line <= LINES - 5 and 6 <= column <= STRIPE_PIXELS - 7


@pytest.fixture(scope="module")
def stripes():
    image = textured_image()
    return image, {left: run_frame(image[:, left:left + STRIPE_PIXELS], settings)
                   for left, settings in STRIPES.items()}


def test_overlapping_stripes_leave_no_seam(stripes):
    image, outputs = stripes
    whole = process_stripe(image, 0xE4, 0, cac_candidates=CAC_CANDIDATES)

    seen = {}
    for left, pixels in outputs.items():
        for (line, column), word in pixels.items():
            if interior(line, column):
                seen.setdefault((line, left + column), []).append(word)
    shared = [words for words in seen.values() if len(words) > 1]
    assert len(shared) > 2 * 200 * 14
    assert all(len(set(words)) == 1 for words in shared)
    assert all(words[0] == pack_rgb(*map(int, whole[line, column])) for (line, column), words in seen.items())


def test_window_edge_reads_real_neighbours(stripes):
    image, outputs = stripes
    left, settings = 488, STRIPES[488]
    stripe = image[:, left:left + STRIPE_PIXELS]
    hps, width = settings.first_column, settings.width
    assert hps == 8

    own = process_stripe(stripe, settings.col, settings.first_line, cac_candidates=CAC_CANDIDATES)
    mirrored = process_window(stripe[:, hps:hps + width], settings.col, cac_candidates=CAC_CANDIDATES)
    for line in range(settings.first_line, settings.last_line + 1):
        assert (stripe[line, 6:8] != stripe[line, [10, 9]]).all()
        assert outputs[left][line, hps] == pack_rgb(*map(int, own[line, hps]))
        assert outputs[left][line, hps] != pack_rgb(*map(int, mirrored[line, 0]))
