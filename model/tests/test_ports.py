import time

import numpy as np
import pytest

from model.cfa_model import (
    IDLE_BEAT, K_ABORT, LINE_CYCLES, LINE_DELAY, PortModel, Settings, pack_rgb, process_stripe,
    stripe_inputs,
)

LATENCY = 26
FULL = Settings(vsz=7)


def stripe(lines, seed=0):
    rng = np.random.default_rng(seed)
    smooth = np.add.outer(np.arange(lines) * 37, np.arange(512) * 5) % 4096
    return np.clip(smooth + rng.integers(-200, 200, (lines, 512)), 0, 4095)


def place(frames, length):
    """Inputs with each (start, beats) written from its start cycle."""
    inputs = [IDLE_BEAT] * length
    for start, beats in frames:
        inputs[start:start + len(beats)] = beats
    return inputs[:length]


def settings_by_sof(table):
    return lambda cycle: table[cycle]


def expected_words(image, settings, height=None):
    height = settings.height if height is None else height
    top, left = settings.first_line, settings.first_column
    rgb = process_stripe(image, settings.col, top, settings.bypass_refine, settings.bypass_cac)
    rgb = rgb[top:top + height, left:left + settings.width]
    return [[pack_rgb(*map(int, pixel)) for pixel in row] for row in rgb]


def by_cycle(result):
    return {output.in_cycle: output for output in result.outputs}


def due(output):
    return output.in_cycle + LINE_DELAY + LATENCY


# NORMAL FRAMES

def test_window_timing_and_sidebands():
    settings = Settings(vps=2, vsz=7, hps=100, hsz=63)
    image = stripe(12)
    start = 10
    result = PortModel(latency=LATENCY).run(place([(start, stripe_inputs(image))], 5000),
                                            settings_by_sof({start: settings}))
    assert result.status == []
    assert len(result.outputs) == 8 * 32
    first = result.outputs[0]
    assert first.in_cycle == start + 2 * LINE_CYCLES + 50
    assert due(first) == start + 6 * LINE_CYCLES + 50 + LATENCY
    assert [output.in_cycle for output in result.outputs if output.sof] == [first.in_cycle]
    assert [output.in_cycle for output in result.outputs if output.eol] == \
        [start + (2 + row) * LINE_CYCLES + 50 + 31 for row in range(8)]
    assert not any(output.optional for output in result.outputs)

    words = expected_words(image, settings)
    for output in result.outputs:
        row = (output.in_cycle - start) // LINE_CYCLES - 2
        pair = (output.in_cycle - start) % LINE_CYCLES - 50
        assert (output.data0, output.data1) == (words[row][2 * pair], words[row][2 * pair + 1])


def test_back_to_back_stripes_keep_two_pixels_per_cycle():
    first, second = stripe(16, 1), stripe(16, 2)
    later = Settings(vsz=15, col=0x1B, bypass_cac=1)
    start = 3
    inputs = place([(start, stripe_inputs(first)), (start + 16 * LINE_CYCLES, stripe_inputs(second))], 9000)
    table = {start: Settings(vsz=15), start + 16 * LINE_CYCLES: later}
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof(table))

    assert result.status == []
    assert [output.in_cycle for output in result.outputs] == list(range(start, start + 32 * LINE_CYCLES))
    outputs = by_cycle(result)
    last_of_first = outputs[start + 15 * LINE_CYCLES + 255]
    assert last_of_first.data1 == expected_words(first, Settings(vsz=15))[15][511]
    assert outputs[start + 16 * LINE_CYCLES].sof
    assert outputs[start + 16 * LINE_CYCLES].data0 == expected_words(second, later)[0][0]


def test_last_rows_are_self_timed():
    image = stripe(8)
    result = PortModel(latency=LATENCY).run(place([(0, stripe_inputs(image))], 2100),
                                            settings_by_sof({0: FULL}))
    last = result.outputs[-1]
    assert (last.in_cycle, last.eol) == (7 * LINE_CYCLES + 255, 1)
    assert due(last) == 11 * LINE_CYCLES + 255 + LATENCY
    assert last.data1 == expected_words(image, FULL)[7][511]


# SHORT FRAMES

@pytest.mark.parametrize("lines", [10, 17])
def test_short_frame_closes_at_last_line(lines):
    settings = Settings(vps=2, vsz=15)
    image = stripe(lines)
    result = PortModel(latency=LATENCY).run(place([(0, stripe_inputs(image))], 6000),
                                            settings_by_sof({0: settings}))
    assert result.status == [(lines * LINE_CYCLES, "SHORT_FRAME")]
    height = lines - 2
    assert len(result.outputs) == height * 256
    words = expected_words(image, settings, height=height)
    assert result.outputs[-1].data1 == words[height - 1][511]
    assert result.outputs[-4 * 256].data0 == words[height - 4][0]


def test_short_frame_below_three_rows_gives_nothing():
    result = PortModel(latency=LATENCY).run(place([(0, stripe_inputs(stripe(4)))], 2000),
                                            settings_by_sof({0: Settings(vps=2, vsz=15)}))
    assert result.status == [(4 * LINE_CYCLES, "SHORT_FRAME")]
    assert result.outputs == []


def test_short_frame_closed_by_next_sof_flushes_in_its_slots():
    image = stripe(6)
    second = 6 * LINE_CYCLES
    inputs = place([(0, stripe_inputs(image)), (second, stripe_inputs(stripe(8, 5)))], 5000)
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof({0: FULL, second: FULL}))
    assert result.status == [(second, "SHORT_FRAME")]
    firsts = [output for output in result.outputs if output.in_cycle < second]
    assert len(firsts) == 6 * 256
    assert firsts[-1].data1 == expected_words(image, FULL, height=6)[5][511]


# VIOLATIONS

def test_sof_off_grid_drops_owed_rows():
    image = stripe(8)
    sof = 9 * LINE_CYCLES + 44
    inputs = place([(0, stripe_inputs(image)), (sof, stripe_inputs(stripe(8, 3)))], 6000)
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof({0: FULL, sof: FULL}))
    assert result.status == [(sof, "SOF_DROP")]

    old = [output for output in result.outputs if output.in_cycle < sof]
    assert all(due(output) < sof for output in old if not output.optional)
    assert [due(output) for output in old if output.optional] == list(range(sof, sof + K_ABORT + 1))
    assert due(old[-1]) == sof + K_ABORT
    words = expected_words(image, FULL)
    assert old[-1].data0 == words[5][2 * (sof + K_ABORT - LATENCY - 9 * LINE_CYCLES)]

    new = [output for output in result.outputs if output.in_cycle >= sof]
    assert len(new) == 8 * 256 and new[0].in_cycle == sof and new[0].sof


@pytest.mark.parametrize("line, status", [(2, ["SHORT_FRAME"]), (6, ["SHORT_FRAME", "SOF_DROP"])])
def test_sof_inside_a_line(line, status):
    # Pairs out before the sof were computed from the partial line, not from a mirrored one.
    image = stripe(8)
    sof = line * LINE_CYCLES + 100
    inputs = place([(0, stripe_inputs(image)[:sof]), (sof, stripe_inputs(stripe(8, 3)))], 6000)
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof({0: FULL, sof: FULL}))
    assert result.status == [(sof, name) for name in status]

    old = [output for output in result.outputs if output.in_cycle < sof]
    assert all(due(output) <= sof + K_ABORT for output in old)
    assert all(output.optional == (due(output) >= sof) for output in old)
    words = expected_words(image, FULL)
    assert all(output.data0 == words[line - 4][2 * (output.in_cycle - (line - 4) * LINE_CYCLES)]
               for output in old if output.in_cycle >= (line - 4) * LINE_CYCLES)
    assert len(old) == max(0, (line - 4) * 256 + 100 - LATENCY + K_ABORT + 1)


@pytest.mark.parametrize("offset, dropped", [(12 * LINE_CYCLES, False), (12 * LINE_CYCLES + LATENCY, False),
                                             (12 * LINE_CYCLES + 20, True)])
def test_sof_on_grid_or_after_last_row_keeps_rows(offset, dropped):
    inputs = place([(0, stripe_inputs(stripe(8))), (offset, stripe_inputs(stripe(8, 3)))], 7000)
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof({0: FULL, offset: FULL}))
    assert (result.status == [(offset, "SOF_DROP")]) is dropped
    assert len(result.outputs) == 2 * 8 * 256 or dropped


@pytest.mark.parametrize("kind", ["valid_low", "early_eol", "missing_eol"])
def test_broken_line_drops_frame(kind):
    image = stripe(8)
    beats = stripe_inputs(image)
    line, pair = 6, 100 if kind != "missing_eol" else 255
    broken = line * LINE_CYCLES + pair
    valid, sof, eol, data0, data1 = beats[broken]
    beats[broken] = {"valid_low": (0, 0, 0, data0, data1), "early_eol": (1, 0, 1, data0, data1),
                     "missing_eol": (1, 0, 0, data0, data1)}[kind]
    second = 20 * LINE_CYCLES + 5
    inputs = place([(0, beats), (second, stripe_inputs(stripe(8, 4)))], 8000)
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof({0: FULL, second: FULL}))

    assert result.status == [(broken, "LINE_ERROR")]
    old = [output for output in result.outputs if output.in_cycle < second]
    assert max(due(output) for output in old) == broken + K_ABORT
    assert all(output.optional == (due(output) >= broken) for output in old)
    words = expected_words(image, FULL)
    cut_row = [output for output in old if output.in_cycle >= 2 * LINE_CYCLES]
    assert all(output.data0 == words[2][2 * (output.in_cycle - 2 * LINE_CYCLES)] for output in cut_row)
    assert len(result.outputs) - len(old) == 8 * 256


def test_invalid_settings_and_not_ready_give_no_output():
    starts = (0, 10 * LINE_CYCLES, 20 * LINE_CYCLES)
    inputs = place([(start, stripe_inputs(stripe(8, start))) for start in starts], 9000)
    table = {starts[0]: None, starts[1]: Settings(vsz=7, hps=2), starts[2]: FULL}
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof(table))
    assert result.status == [(starts[0], "NOT_READY"), (starts[1], "BAD_SETTINGS")]
    assert [output.in_cycle for output in result.outputs if output.sof] == [starts[2]]
    assert len(result.outputs) == 8 * 256


def test_pixel_reset_loses_owed_rows():
    image = stripe(8)
    first, last = 6 * LINE_CYCLES + 10, 6 * LINE_CYCLES + 40
    second = 9 * LINE_CYCLES
    inputs = place([(0, stripe_inputs(image)), (second, stripe_inputs(stripe(8, 6)))], 6000)
    table = {0: FULL, second: FULL}
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof(table), pixel_resets=[(first, last)])
    old = [output for output in result.outputs if output.in_cycle < second]
    assert due(old[-1]) == first + 1
    assert not any(output.optional for output in result.outputs)
    assert result.status == []
    assert len(result.outputs) - len(old) == 8 * 256


@pytest.mark.parametrize("pair, kept_at_edge", [(10, [True, True]), (31, [True, False]), (-1, [False, True])])
def test_pixel_reset_keeps_pairs_due_at_its_first_two_edges(pair, kept_at_edge):
    settings = Settings(vsz=7, hps=100, hsz=63)
    inputs = place([(0, stripe_inputs(stripe(8)))], 4000)
    plain = PortModel(latency=LATENCY).run(inputs, settings_by_sof({0: settings}))
    edge = 2 * LINE_CYCLES + 50 + pair + LINE_DELAY + LATENCY
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof({0: settings}),
                                            pixel_resets=[(edge, edge + 30)])

    dues = [due(output) for output in result.outputs]
    assert [edge in dues, edge + 1 in dues] == kept_at_edge
    assert result.outputs == [output for output in plain.outputs if due(output) < edge + 2]
    assert len(result.outputs) == 2 * 32 + min(pair + 2, 32)
    assert result.status == []


def test_sof_inside_reset_is_ignored():
    inputs = place([(100, stripe_inputs(stripe(8)))], 4000)
    result = PortModel(latency=LATENCY).run(inputs, settings_by_sof({100: FULL}), pixel_resets=[(50, 120)])
    assert result.outputs == [] and result.status == []


def test_stripe_runs_in_time():
    start = time.perf_counter()
    result = PortModel().run(place([(0, stripe_inputs(stripe(24)))], 8000),
                             settings_by_sof({0: Settings(vsz=23)}))
    assert time.perf_counter() - start < 5.0
    assert len(result.outputs) == 24 * 256
