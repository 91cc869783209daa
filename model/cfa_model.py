from dataclasses import dataclass, field

import numpy as np

PIXEL_MAX = 4095
STRIPE_PIXELS = 512
LINE_CYCLES = 256
LINE_DELAY = 4 * LINE_CYCLES
K_ABORT = 8
RESET_RUN_CYCLES = 2  # edges e and e + 1 still run after rst_pix_n falls

RED, GREEN_RED, GREEN_BLUE, BLUE = 0, 1, 2, 3
BAYER_COLS = (0xE4, 0xB1, 0x4E, 0x1B)
CAC_CANDIDATE_COUNTS = (5, 9, 17)

# gradient across each smooth direction: gv, gh, ga, gd
ACROSS = (1, 0, 3, 2)

# CAC search step (y, x) per class
CAC_STEP = ((1, 0), (0, 1), (1, -1), (1, 1))


# ARITHMETIC

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value):
    return min(max(value, 0), PIXEL_MAX)


def mirror(index, size):
    last = size - 1
    if index < 0:
        return -index
    if index > last:
        return 2 * last - index
    return index


def colour(col, y, x):
    return (col >> (2 * (2 * (y & 1) + (x & 1)))) & 3


def is_green(code):
    return code in (GREEN_RED, GREEN_BLUE)


def row_colour(col, y):
    """The colour other than green on window row y (RED or BLUE)."""
    for x in (0, 1):
        code = colour(col, y, x)
        if not is_green(code):
            return code
    raise ValueError(f"COL 0x{col:02X} is not a Bayer arrangement")


def is_bayer(col):
    return (col & 0xFF) in BAYER_COLS


def pack_rgb(red, green, blue):
    return (blue << 24) | (green << 12) | red


def unpack_rgb(word):
    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0xFFF


def direction_byte(direction, strength):
    return (direction << 6) | strength


def _direction_fields(entry):
    if isinstance(entry, (tuple, list)):
        return int(entry[0]), int(entry[1])
    entry = int(entry)
    return entry >> 6, entry & 0x3F


def _candidate_shift(cac_candidates):
    if cac_candidates not in CAC_CANDIDATE_COUNTS:
        raise ValueError(f"CAC_CANDIDATES must be one of {CAC_CANDIDATE_COUNTS}")
    half = (cac_candidates - 1) // 2
    return half, half.bit_length() - 1


def candidate_order(cac_candidates):
    """Offsets in tie-break order: smaller |o| first, then the negative one."""
    half, _ = _candidate_shift(cac_candidates)
    order = [0]
    for size in range(1, half + 1):
        order += [-size, size]
    return order


# SETTINGS

@dataclass(frozen=True)
class Settings:
    bypass_cac: int = 0
    bypass_refine: int = 0
    col: int = 0xE4
    vps: int = 0
    vsz: int = 0x3F
    hps: int = 0
    hsz: int = 0x1FF

    @property
    def first_line(self):
        return self.vps & 0xFFFF

    @property
    def first_column(self):
        return self.hps & 0xFFFE

    @property
    def height(self):
        return ((self.vsz & 0x1FFF) | 1) + 1

    @property
    def width(self):
        return ((self.hsz & 0x1FFF) | 1) + 1

    @property
    def last_line(self):
        return self.first_line + self.height - 1

    def valid(self) -> bool:
        return (self.first_column + self.width <= STRIPE_PIXELS
                and self.width >= 16
                and self.height >= 8
                and is_bayer(self.col))


# SCALAR UNITS

def _raw_at(raw, y, x):
    return int(raw[mirror(y, len(raw))][mirror(x, len(raw[0]))])


def _rgb_at(image, y, x):
    pixel = image[mirror(y, len(image))][mirror(x, len(image[0]))]
    return int(pixel[0]), int(pixel[1]), int(pixel[2])


def gradient(raw, y, x) -> tuple[int, int]:
    def p(dy, dx):
        return _raw_at(raw, y + dy, x + dx)

    centre = 2 * p(0, 0)
    gh = abs(p(0, -1) - p(0, 1)) + abs(centre - p(0, -2) - p(0, 2))
    gv = abs(p(-1, 0) - p(1, 0)) + abs(centre - p(-2, 0) - p(2, 0))
    gd = abs(p(-1, -1) - p(1, 1)) + abs(centre - p(-2, -2) - p(2, 2))
    ga = abs(p(-1, 1) - p(1, -1)) + abs(centre - p(-2, 2) - p(2, -2))

    grads = (gh, gv, gd, ga)
    smallest = min(grads)
    direction = grads.index(smallest)
    strength = min(63, (grads[ACROSS[direction]] - smallest) >> 5)
    return direction, strength


def _difference4(raw, col, row, x, target):
    """Four times target - G at (row, x) from a horizontal Laplacian."""
    def p(dx):
        return _raw_at(raw, row, x + dx)

    laplacian = 2 * p(0) + p(-2) + p(2) - 2 * p(-1) - 2 * p(1)
    if colour(col, row, x) == target:
        return laplacian
    return -laplacian


def interpolate(raw, y, x, col) -> tuple[int, int, int]:
    def p(dy, dx):
        return _raw_at(raw, y + dy, x + dx)

    direction, strength = gradient(raw, y, x)
    native = colour(col, y, x)

    # green
    if is_green(native):
        green = p(0, 0)
    else:
        gh = sat(rnd(2 * p(0, -1) + 2 * p(0, 1) + 2 * p(0, 0) - p(0, -2) - p(0, 2), 2))
        gv = sat(rnd(2 * p(-1, 0) + 2 * p(1, 0) + 2 * p(0, 0) - p(-2, 0) - p(2, 0), 2))
        gm = rnd(gh + gv, 1)
        gd = (gh, gv, gm, gm)[direction]
        weight = (strength + 1) >> 2
        green = rnd(weight * gd + (16 - weight) * gm, 4)

    # own row colour and the other one
    own = row_colour(col, y)
    other = BLUE if own == RED else RED
    if native == own:
        own_value = p(0, 0)
    else:
        own_value = sat(rnd(4 * green + _difference4(raw, col, y, x, own), 2))
    other_value = sat(rnd(8 * green
                          + _difference4(raw, col, y - 1, x, other)
                          + _difference4(raw, col, y + 1, x, other), 3))

    if own == RED:
        return own_value, green, other_value
    return other_value, green, own_value


def refine_row(rgb_row, y, col) -> list[tuple]:
    width = len(rgb_row)
    greens = [int(pixel[1]) for pixel in rgb_row]
    differences = {channel: [int(pixel[channel]) - greens[x] for x, pixel in enumerate(rgb_row)]
                   for channel in (0, 2)}

    refined = []
    for x, pixel in enumerate(rgb_row):
        values = [int(pixel[0]), int(pixel[1]), int(pixel[2])]
        native = colour(col, y, x)
        for channel, code in ((0, RED), (2, BLUE)):
            if native == code:
                continue
            d = differences[channel]
            total = 2 * d[x] + d[mirror(x - 1, width)] + d[mirror(x + 1, width)]
            values[channel] = sat(greens[x] + rnd(total, 2))
        refined.append(tuple(values))
    return refined


def _cac_taps(rgb_image, y, x, direction):
    step_y, step_x = CAC_STEP[direction]
    return [_rgb_at(rgb_image, y + t * step_y, x + t * step_x) for t in range(-2, 3)]


def _sample(taps, offset, t, half, shift):
    size = abs(offset)
    sign = (offset > 0) - (offset < 0)
    return rnd((half - size) * taps[t + 2] + size * taps[t + 2 + sign], shift)


def _best_offset(taps, greens, cac_candidates):
    half, shift = _candidate_shift(cac_candidates)
    best, best_cost = None, None
    for offset in candidate_order(cac_candidates):
        centre_difference = _sample(taps, offset, 0, half, shift) - greens[2]
        cost = sum(abs(_sample(taps, offset, t, half, shift) - greens[t + 2] - centre_difference)
                   for t in (-1, 0, 1))
        if best_cost is None or cost < best_cost:
            best, best_cost = offset, cost
    return best


def cac_estimate(rgb_image, dirstr_image, y, x, cac_candidates=9) -> tuple[int, int]:
    """Winning offsets (red, blue) in units of 1/M pixel."""
    direction, _ = _direction_fields(dirstr_image[y][x])
    taps = _cac_taps(rgb_image, y, x, direction)
    greens = [tap[1] for tap in taps]
    return tuple(_best_offset([tap[channel] for tap in taps], greens, cac_candidates)
                 for channel in (0, 2))


def cac(rgb_image, dirstr_image, y, x, cac_candidates=9) -> tuple[int, int, int]:
    direction, strength = _direction_fields(dirstr_image[y][x])
    half, shift = _candidate_shift(cac_candidates)
    taps = _cac_taps(rgb_image, y, x, direction)
    greens = [tap[1] for tap in taps]
    low, high = min(greens[1:4]), max(greens[1:4])

    corrected = []
    for channel, offset in zip((0, 2), cac_estimate(rgb_image, dirstr_image, y, x, cac_candidates)):
        value = _sample([tap[channel] for tap in taps], offset, 0, half, shift)
        if strength >= 32:
            value = min(max(value, low), high)
        corrected.append(value)
    return corrected[0], greens[2], corrected[1]


# WINDOW IMAGE

def _padded(image, margin=2):
    widths = ((margin, margin), (margin, margin)) + ((0, 0),) * (image.ndim - 2)
    return np.pad(image, widths, mode="reflect")


def _colour_map(col, height, width, row_offset=0):
    rows = (np.arange(height)[:, None] + row_offset) & 1
    columns = np.arange(width)[None, :] & 1
    return (col >> (2 * (2 * rows + columns))) & 3


def _sat(values):
    return np.clip(values, 0, PIXEL_MAX)


def gradient_image(raw):
    height, width = raw.shape
    padded = _padded(raw)

    def p(dy, dx):
        return padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]

    centre = 2 * p(0, 0)
    grads = np.stack([
        np.abs(p(0, -1) - p(0, 1)) + np.abs(centre - p(0, -2) - p(0, 2)),
        np.abs(p(-1, 0) - p(1, 0)) + np.abs(centre - p(-2, 0) - p(2, 0)),
        np.abs(p(-1, -1) - p(1, 1)) + np.abs(centre - p(-2, -2) - p(2, 2)),
        np.abs(p(-1, 1) - p(1, -1)) + np.abs(centre - p(-2, 2) - p(2, -2)),
    ])
    direction = np.argmin(grads, axis=0)
    smallest = grads.min(axis=0)
    across = np.take_along_axis(grads, np.array(ACROSS)[direction][None], axis=0)[0]
    strength = np.minimum(63, (across - smallest) >> 5)
    return direction, strength


def interpolate_image(raw, col, direction, strength, row_phase=0):
    height, width = raw.shape
    padded = _padded(raw)

    def p(dy, dx):
        return padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]

    native = _colour_map(col, height, width, row_phase)
    green_site = (native == GREEN_RED) | (native == GREEN_BLUE)

    # green
    gh = _sat(rnd(2 * p(0, -1) + 2 * p(0, 1) + 2 * p(0, 0) - p(0, -2) - p(0, 2), 2))
    gv = _sat(rnd(2 * p(-1, 0) + 2 * p(1, 0) + 2 * p(0, 0) - p(-2, 0) - p(2, 0), 2))
    gm = rnd(gh + gv, 1)
    gd = np.choose(direction, [gh, gv, gm, gm])
    weight = (strength + 1) >> 2
    green = np.where(green_site, p(0, 0), rnd(weight * gd + (16 - weight) * gm, 4))

    # colour differences
    own = np.array([row_colour(col, y + row_phase) for y in range(height)])[:, None]
    other = RED + BLUE - own

    def difference4(dy, target):
        laplacian = 2 * p(dy, 0) + p(dy, -2) + p(dy, 2) - 2 * p(dy, -1) - 2 * p(dy, 1)
        site = _colour_map(col, height, width, dy + row_phase)
        return np.where(site == target, laplacian, -laplacian)

    own_value = np.where(native == own, p(0, 0),
                         _sat(rnd(4 * green + difference4(0, own), 2)))
    other_value = _sat(rnd(8 * green + difference4(-1, other) + difference4(1, other), 3))

    red = np.where(own == RED, own_value, other_value)
    blue = np.where(own == RED, other_value, own_value)
    return np.stack([red, green, blue], axis=-1)


def refine_image(rgb, col, row_phase=0):
    height, width, _ = rgb.shape
    native = _colour_map(col, height, width, row_phase)
    green = rgb[..., 1]
    refined = rgb.copy()
    for channel, code in ((0, RED), (2, BLUE)):
        difference = rgb[..., channel] - green
        padded = np.pad(difference, ((0, 0), (1, 1)), mode="reflect")
        total = 2 * difference + padded[:, :-2] + padded[:, 2:]
        estimate = _sat(green + rnd(total, 2))
        refined[..., channel] = np.where(native == code, rgb[..., channel], estimate)
    return refined


def cac_image(rgb, direction, strength, cac_candidates=9):
    height, width, _ = rgb.shape
    half, shift = _candidate_shift(cac_candidates)
    padded = _padded(rgb)

    # taps along the search direction of each pixel
    per_direction = np.stack([
        np.stack([padded[2 + t * step_y:2 + t * step_y + height, 2 + t * step_x:2 + t * step_x + width]
                  for t in range(-2, 3)])
        for step_y, step_x in CAC_STEP])
    taps = np.take_along_axis(per_direction, direction[None, None, :, :, None], axis=0)[0]
    greens = taps[..., 1]
    low = greens[1:4].min(axis=0)
    high = greens[1:4].max(axis=0)
    transition = strength >= 32

    corrected = []
    for channel in (0, 2):
        values = taps[..., channel]

        def sample(offset, t):
            size = abs(offset)
            sign = (offset > 0) - (offset < 0)
            return rnd((half - size) * values[t + 2] + size * values[t + 2 + sign], shift)

        best_cost = None
        for offset in candidate_order(cac_candidates):
            centre_difference = sample(offset, 0) - greens[2]
            cost = sum(np.abs(sample(offset, t) - greens[t + 2] - centre_difference) for t in (-1, 0, 1))
            if best_cost is None:
                best_cost, best_value = cost, sample(offset, 0)
                continue
            better = cost < best_cost
            best_cost = np.where(better, cost, best_cost)
            best_value = np.where(better, sample(offset, 0), best_value)

        corrected.append(np.where(transition, np.clip(best_value, low, high), best_value))
    return np.stack([corrected[0], greens[2], corrected[1]], axis=-1)


def process_stripe(raw, col, first_line=0, bypass_refine=False, bypass_cac=False, cac_candidates=9):
    """RGB of every pixel of a stripe, mirrored only at its own edges, with COL counted from first_line."""
    raw = np.asarray(raw, dtype=np.int64)
    height, width = raw.shape
    if height < 3 or width < 3:
        raise ValueError("the image needs at least 3 rows and 3 columns")
    if not is_bayer(col):
        raise ValueError(f"COL 0x{col:02X} is not a Bayer arrangement")

    row_phase = first_line & 1
    direction, strength = gradient_image(raw)
    rgb = interpolate_image(raw, col, direction, strength, row_phase)
    if not bypass_refine:
        rgb = refine_image(refine_image(rgb, col, row_phase), col, row_phase)
    if not bypass_cac:
        rgb = cac_image(rgb, direction, strength, cac_candidates)
    return rgb


def process_window(raw, col, bypass_refine=False, bypass_cac=False, cac_candidates=9):
    return process_stripe(raw, col, 0, bypass_refine, bypass_cac, cac_candidates)


# PORTS

IDLE_BEAT = (0, 0, 0, 0, 0)


@dataclass
class Output:
    in_cycle: int
    sof: int
    eol: int
    data0: int
    data1: int
    optional: bool = False


@dataclass
class RunResult:
    outputs: list[Output]
    status: list[tuple[int, str]]
    frames: list = field(default_factory=list)   # accepted frames, for the clock-gate windows
    sofs: list[int] = field(default_factory=list)   # every sof taken, accepted or not


@dataclass
class _Frame:
    start: int
    settings: Settings | None
    rows: list
    complete: int = 0
    closed: bool = False
    broken: bool = False
    cut: int | None = None
    reset: int | None = None

    @property
    def accepted(self):
        return self.settings is not None

    @property
    def open(self):
        return not (self.closed or self.broken)


def stripe_inputs(image):
    """Beats of one frame carrying image (F x 512), from its sof to its last eol."""
    beats = []
    for line, row in enumerate(np.asarray(image, dtype=np.int64)):
        for pair in range(LINE_CYCLES):
            beats.append((1, int(line == 0 and pair == 0), int(pair == LINE_CYCLES - 1),
                          int(row[2 * pair]), int(row[2 * pair + 1])))
    return beats


class PortModel:
    def __init__(self, cac_candidates=9, latency=26):
        _candidate_shift(cac_candidates)
        self.cac_candidates = cac_candidates
        self.latency = latency

    def run(self, inputs, settings_for_sof, pixel_resets=()) -> RunResult:
        spans = sorted((int(first), int(last)) for first, last in pixel_resets)
        reset_starts = {first for first, _ in spans}
        status = []
        frames = []
        current = None
        last_sof = None
        taken = []

        for t in range(len(inputs) + LINE_CYCLES):
            if t in reset_starts:
                for frame in frames:
                    if frame.reset is None:
                        frame.reset = t
                current = None
                last_sof = None
            if any(first <= t <= last for first, last in spans):
                continue
            if t >= len(inputs) and (current is None or not current.open):
                continue

            valid, sof, eol, data0, data1 = inputs[t] if t < len(inputs) else IDLE_BEAT

            # start of frame
            if valid and sof:
                ended = None
                if current is not None and current.open:
                    self._close(current, t, status)
                    ended = current
                off_grid = last_sof is not None and (t - last_sof) % LINE_CYCLES != 0
                owed = [frame for frame in frames if self._owed(frame, t)]
                if off_grid and owed:
                    status.append((t, "SOF_DROP"))
                    for frame in owed:
                        frame.cut = t
                if ended is not None and len(ended.rows) > ended.complete:
                    # Pairs already out used the partial line, so only those
                    # before the sof are kept.
                    ended.cut = t

                settings = settings_for_sof(t)
                if settings is None:
                    status.append((t, "NOT_READY"))
                elif not settings.valid():
                    status.append((t, "BAD_SETTINGS"))
                    settings = None
                current = _Frame(start=t, settings=settings, rows=[])
                if current.accepted:
                    frames.append(current)
                last_sof = t
                taken.append(t)

            if current is None or not current.open:
                continue

            # line grid
            pair = (t - current.start) % LINE_CYCLES
            line = (t - current.start) // LINE_CYCLES
            if pair == 0:
                if not valid:
                    self._close(current, t, status)
                    continue
                if current.accepted:
                    current.rows.append(np.zeros(STRIPE_PIXELS, dtype=np.int64))
            if current.accepted:
                current.rows[-1][2 * pair] = int(data0) & PIXEL_MAX
                current.rows[-1][2 * pair + 1] = int(data1) & PIXEL_MAX

            if not valid or bool(eol) != (pair == LINE_CYCLES - 1):
                status.append((t, "LINE_ERROR"))
                current.broken = True
                if current.accepted:
                    current.cut = t
                continue
            if pair == LINE_CYCLES - 1:
                current.complete = line + 1

        for frame in frames:
            later = [first for first, _ in spans if first > frame.start]
            frame.reset = min(later) if later else None

        outputs = []
        for frame in frames:
            outputs += self._frame_outputs(frame)
        return RunResult(outputs=outputs, status=status, frames=frames, sofs=taken)

    # FRAME END

    def _close(self, frame, t, status):
        frame.closed = True
        if frame.accepted and frame.complete - 1 < frame.settings.last_line:
            status.append((t, "SHORT_FRAME"))

    def _height(self, frame):
        settings = frame.settings
        return min(settings.height, len(frame.rows) - settings.first_line)

    def _last_due(self, frame):
        settings = frame.settings
        height = min(settings.height, frame.complete - settings.first_line)
        if height < 3:
            return None
        last_pair = (settings.first_line + height - 1) * LINE_CYCLES \
            + (settings.first_column + settings.width) // 2 - 1
        return frame.start + last_pair + LINE_DELAY + self.latency

    def _owed(self, frame, t):
        if frame.cut is not None or frame.reset is not None or not frame.closed:
            return False
        last_due = self._last_due(frame)
        return last_due is not None and last_due >= t

    # OUTPUT ROWS

    def _frame_outputs(self, frame):
        settings = frame.settings
        height = self._height(frame)
        if height < 3:
            return []

        top, left, width = settings.first_line, settings.first_column, settings.width
        rgb = process_stripe(np.array(frame.rows), settings.col, top, settings.bypass_refine & 1,
                             settings.bypass_cac & 1, self.cac_candidates)
        rgb = rgb[top:top + height, left:left + width]
        words = (rgb[..., 2] << 24) | (rgb[..., 1] << 12) | rgb[..., 0]
        even, odd = words[:, 0::2].tolist(), words[:, 1::2].tolist()

        outputs = []
        pairs = width // 2
        for i in range(height):
            row_cycle = frame.start + (top + i) * LINE_CYCLES + left // 2
            for j in range(pairs):
                in_cycle = row_cycle + j
                due = in_cycle + LINE_DELAY + self.latency
                if frame.reset is not None and due >= frame.reset + RESET_RUN_CYCLES:
                    break
                optional = False
                if frame.cut is not None and due >= frame.cut:
                    if due > frame.cut + K_ABORT:
                        break
                    optional = True
                outputs.append(Output(in_cycle, int(i == 0 and j == 0), int(j == pairs - 1),
                                      even[i][j], odd[i][j], optional))
        return outputs
