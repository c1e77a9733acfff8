"""Frame and stream reference model of the matting alpha refiner, bit-exact with the RTL."""

import numpy as np

from mar_solver_model import alpha as solver_alpha
from mar_solver_model import solve

SUM_NAMES = ("r", "g", "b", "p", "rr", "rg", "rb", "gg", "gb", "bb", "rp", "gp", "bp")


class FramingError(ValueError):
    pass


# Windows with border replication

def replicate(field, radius):
    pad = [(radius, radius), (radius, radius)] + [(0, 0)] * (field.ndim - 2)
    return np.pad(field, pad, mode="edge")


def window_reduce(field, size, reduce):
    radius = size // 2
    padded = replicate(field, radius)
    height, width = field.shape[:2]
    result = None
    for dy in range(size):
        for dx in range(size):
            part = padded[dy:dy + height, dx:dx + width]
            result = part.copy() if result is None else reduce(result, part)
    return result


def box_sum(field):
    return window_reduce(np.asarray(field, dtype=np.int64), 3, np.add)


# Band

def band_and_edge(mask, threshold):
    above = np.asarray(mask) >= threshold
    dilate7 = window_reduce(above, 7, np.logical_or)
    erode7 = window_reduce(above, 7, np.logical_and)
    dilate5 = window_reduce(above, 5, np.logical_or)
    erode5 = window_reduce(above, 5, np.logical_and)
    band = dilate7 & ~erode7
    edge = band & (dilate5 == erode5)
    return band, edge


# Window sums and coefficients

def window_sums(frame):
    """Returns the 13 sums of every 3x3 window, shape (H, W, 13), in SUM_NAMES order."""
    r, g, b, p = (frame[..., k].astype(np.int64) for k in range(4))
    terms = (r, g, b, p, r * r, r * g, r * b, g * g, g * b, b * b, r * p, g * p, b * p)
    return np.stack([box_sum(term) for term in terms], axis=-1)


def coefficients(sums, epsilon):
    """Returns a (H, W, 3) in Q4.11 and b' (H, W) in Q13.2 from solve() for every window."""
    height, width = sums.shape[:2]
    a = np.zeros((height, width, 3), dtype=np.int64)
    b = np.zeros((height, width), dtype=np.int64)
    seen = {}
    for y in range(height):
        for x in range(width):
            key = tuple(int(s) for s in sums[y, x])
            result = seen.get(key)
            if result is None:
                result = solve(key, epsilon)
                seen[key] = result
            a[y, x] = result[0:3]
            b[y, x] = result[3]
    return a, b


# Frame model

class FrameResult:
    def __init__(self, **fields):
        self.__dict__.update(fields)


def core_alpha(alpha, core):
    """Alpha within core of either end goes to that end."""
    alpha = np.asarray(alpha, dtype=np.int64)
    return np.where(alpha <= core, 0, np.where(alpha >= 255 - core, 255, alpha))


def refine_frame(frame, threshold, epsilon, core=0, bypass=0):
    """frame is (H, W, 4) uint8 holding R, G, B and mask. Returns a FrameResult.

    The other arguments are the set that the frame started with. With bypass set, the
    band and edge flags are cleared ahead of the blend, so every pixel takes the mask.
    The returned band, edge and alpha are those of the units, which run as before.
    """
    frame = np.asarray(frame, dtype=np.uint8)
    height, width = frame.shape[:2]
    mask = frame[..., 3].astype(np.int64)

    band, edge = band_and_edge(mask, threshold)
    sums = window_sums(frame)
    a, b = coefficients(sums, epsilon)

    sum_a = np.stack([box_sum(a[..., k]) for k in range(3)], axis=-1)
    sum_b = box_sum(b)

    alpha = np.zeros((height, width), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            rgb = [int(v) for v in frame[y, x, 0:3]]
            alpha[y, x] = solver_alpha([int(v) for v in sum_a[y, x]], int(sum_b[y, x]), rgb)

    cored = core_alpha(alpha, core)
    take_edge = edge & (not bypass)
    take_band = band & (not bypass)
    out = np.where(take_edge, (cored + mask + 1) >> 1, np.where(take_band, cored, mask))
    return FrameResult(band=band, edge=edge, sums=sums, a=a, b=b, sum_a=sum_a,
                       sum_b=sum_b, alpha=alpha, cored=cored, out=out.astype(np.uint8))


# Line lengths and the register view
#
# Both tops share the datapath, so the frames come out the same. The line length sets the
# pixels a memory word, the FRAME_WIDTH range, its field in COMMITTED, and ID and IDCODE.

PADDING_SLOTS = 3
FLUSH_ROWS = 3
HEIGHT_RANGE = (8, 2047)
EPSILON_RANGE = (16, 0xFFFF)
CORE_LIMIT = 127


class LineLength:
    """lanes is the number of pixels in a guide or band-history word."""

    def __init__(self, pixels, width_shift, ident, idcode, lanes):
        self.pixels = pixels
        self.width_shift = width_shift
        self.width_bits = pixels.bit_length()
        self.ident = ident
        self.idcode = idcode
        self.lanes = lanes
        self.reset = {"width": pixels, "height": 768, "threshold": 128, "epsilon": 64,
                      "core": 0, "bypass": 0}

    def clamp_width(self, value):
        return max(8, min(self.pixels, int(value) & 0xFFFFFFFF))

    def committed(self, width, height, threshold):
        return (height << 21) | (width << self.width_shift) | threshold

    def committed_fields(self, word):
        return {"height": word >> 21, "width": (word >> self.width_shift) & ((1 << self.width_bits) - 1),
                "threshold": word & 0xFF}

    def padding_reaches_last_lane(self, width):
        """False where the line buffer must write the last word of a line at the slot of pixel W-1."""
        return (width - 1) % self.lanes + PADDING_SLOTS >= self.lanes - 1


LINE_LENGTHS = {
    1024: LineLength(1024, 10, 0x4D410308, 0x24D41001, lanes=4),
    2048: LineLength(2048, 9, 0x4D320108, 0x14D32001, lanes=8),
}


def line_length(pixels):
    if pixels not in LINE_LENGTHS:
        raise ValueError("no line length of %s pixels" % pixels)
    return LINE_LENGTHS[pixels]


def clamp_height(value):
    return max(HEIGHT_RANGE[0], min(HEIGHT_RANGE[1], int(value) & 0xFFFFFFFF))


def clamp_epsilon(value):
    return max(EPSILON_RANGE[0], min(EPSILON_RANGE[1], int(value) & 0xFFFFFFFF))


def clamp_core(value):
    return min(CORE_LIMIT, int(value) & 0xFFFFFFFF)


def write_set(line_pixels, width, height, threshold, epsilon, core=0, bypass=0):
    """The set that register writes of these values leave, as COMMIT sends it."""
    line = line_length(line_pixels)
    return {"width": line.clamp_width(width), "height": clamp_height(height),
            "threshold": int(threshold) & 0xFF, "epsilon": clamp_epsilon(epsilon),
            "core": clamp_core(core), "bypass": int(bypass) & 1}


def frame_slots(width, height):
    """Pixel slots of one frame, with the padding slots of every line and the flush rows."""
    return (height + FLUSH_ROWS) * (width + PADDING_SLOTS)


# Double-precision guided filter

def guided_filter_double(frame, epsilon):
    """Unrounded alpha of the floating-point guided filter on the same windows."""
    frame = np.asarray(frame, dtype=np.uint8)
    guide = frame[..., 0:3].astype(np.float64)
    sums = window_sums(frame).astype(np.float64)
    s_i = sums[..., 0:3]
    s_p = sums[..., 3]
    s_ij = sums[..., [[4, 5, 6], [5, 7, 8], [6, 8, 9]]]
    s_ip = sums[..., 10:13]

    cov = (9.0 * s_ij - s_i[..., :, None] * s_i[..., None, :]) / 81.0 + epsilon * np.eye(3)
    cov_ip = (9.0 * s_ip - s_i * s_p[..., None]) / 81.0
    a = np.linalg.solve(cov, cov_ip[..., None])[..., 0]
    b = s_p / 9.0 - np.sum(a * s_i / 9.0, axis=-1)

    mean_a = np.stack([window_reduce(a[..., k], 3, np.add) / 9.0 for k in range(3)], axis=-1)
    mean_b = window_reduce(b, 3, np.add) / 9.0
    return np.sum(mean_a * guide, axis=-1) + mean_b


def round_alpha(value):
    return np.clip(np.floor(value + 0.5), 0, 255).astype(np.int64)


# Stream framing

def pack_pixel(r, g, b, mask):
    return (int(r) << 24) | (int(g) << 16) | (int(b) << 8) | int(mask)


def unpack_words(words):
    words = np.asarray(words, dtype=np.uint32)
    return np.stack([(words >> shift) & 0xFF for shift in (24, 16, 8, 0)], axis=-1).astype(np.uint8)


def frame_to_beats(frame):
    """Clean input beats (data, tuser, tlast) for one frame."""
    height, width = frame.shape[:2]
    beats = []
    for y in range(height):
        for x in range(width):
            beats.append((pack_pixel(*frame[y, x]), int(y == 0 and x == 0), int(x == width - 1)))
    return beats


def assemble_frames(beats, width, height):
    """Applies the input framing rules and returns (frames, events).

    frames are (H, W, 4) uint8 arrays as the datapath sees them. events counts
    early starts of frame, short lines and dropped pixels. A TUSER that arrives
    at the start of a line closes the frame with the lines received so far: the
    empty line is not a line, so the missing lines repeat the last full one.
    """
    frames = []
    events = {"early_sof": 0, "short_line": 0, "dropped": 0}
    rows = None
    line = []
    skipping = False

    def close_frame():
        while len(rows) < height:
            rows.append(list(rows[-1]))
        frames.append(unpack_words(rows))

    for data, user, last in beats:
        if user:
            if rows is not None:
                events["early_sof"] += 1
                if line:
                    rows.append(line + [line[-1]] * (width - len(line)))
                close_frame()
            rows, line, skipping = [], [], False
        elif rows is None or skipping:
            events["dropped"] += 1
            if last:
                skipping = False
            continue

        line.append(int(data))
        if last or len(line) == width:
            if len(line) < width:
                events["short_line"] += 1
            rows.append(line + [line[-1]] * (width - len(line)))
            skipping = not last
            line = []
            if len(rows) == height:
                frames.append(unpack_words(rows))
                rows = None

    if rows is not None:
        raise FramingError("stream ends inside a frame (%d of %d lines)" % (len(rows), height))
    return frames, events


def frame_output_beats(out):
    height, width = out.shape
    return [(int(out[y, x]), int(y == 0 and x == 0), int(x == width - 1))
            for y in range(height) for x in range(width)]


def stream_model(beats, width, height, threshold, epsilon, core=0, bypass=0, line_pixels=1024):
    """Expected output beats (alpha, tuser, tlast) for a list of input beats (data, tuser, tlast).

    The set is taken as written to the registers, so out-of-range values are clamped first.
    """
    applied = write_set(line_pixels, width, height, threshold, epsilon, core, bypass)
    width, height = applied["width"], applied["height"]
    threshold, epsilon = applied["threshold"], applied["epsilon"]
    core, bypass = applied["core"], applied["bypass"]
    frames, _ = assemble_frames(beats, width, height)
    output = []
    for frame in frames:
        output.extend(frame_output_beats(refine_frame(frame, threshold, epsilon, core, bypass).out))
    return output
