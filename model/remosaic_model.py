#!/usr/bin/env python3
# ==============================================================================
# remosaic_model.py : bit-exact reference model of the remosaic engine
# ==============================================================================

import argparse
import collections
import sys

import numpy as np

RESET_CURVE = (255, 180, 128, 90, 64, 45, 32, 23, 16, 11, 8, 6, 4, 3, 2, 0)
RESET_SHIFT = 6
RESET_PHASE = 0

WHITE, RED, GREEN, BLUE = 0, 1, 2, 3
COLOR_NAMES = {RED: "R", GREEN: "G", BLUE: "B"}

SEARCH = 4
REACH = SEARCH + 1

# STRIPE register bits and the columns that an overlap flag drops
LEFT_OVERLAP = 1
RIGHT_OVERLAP = 2
OVERLAP = 6

# Offsets in fallback order: least dx^2 + dy^2, then least dy, then least dx
OFFSETS = sorted(
    ((dx, dy) for dy in range(-SEARCH, SEARCH + 1) for dx in range(-SEARCH, SEARCH + 1)),
    key=lambda offset: (offset[0] ** 2 + offset[1] ** 2, offset[1], offset[0]),
)


# ------------------------------------------------------------------------------
# Phases and colors
# ------------------------------------------------------------------------------
def split_phase(phase):
    return phase & 3, (phase >> 2) & 3, (phase >> 4) & 1, (phase >> 5) & 1


def phase_value(cfa_x, cfa_y, bayer_x, bayer_y):
    return cfa_x | cfa_y << 2 | bayer_x << 4 | bayer_y << 5


def cfa_color(x, y, cfa_x, cfa_y):
    u = np.mod(np.asarray(x) + cfa_x, 4)
    v = np.mod(np.asarray(y) + cfa_y, 4)
    site = np.mod(u + v, 4)
    color = np.where(np.mod(v, 2) == 0, RED, BLUE)
    color = np.where(site == 3, GREEN, color)
    return np.where(np.mod(site, 2) == 0, WHITE, color)


def bayer_color(x, y, bayer_x, bayer_y):
    p = np.mod(np.asarray(x) + bayer_x, 2)
    q = np.mod(np.asarray(y) + bayer_y, 2)
    color = np.where(p == q, RED, GREEN)
    return np.where((p == 1) & (q == 1), BLUE, color)


# ------------------------------------------------------------------------------
# White plane
# ------------------------------------------------------------------------------
def white_plane(raw, cfa_x, cfa_y):
    height, width = raw.shape
    columns = np.arange(width)
    left = raw[:, np.where(columns == 0, 1, columns - 1)]
    right = raw[:, np.where(columns == width - 1, width - 2, columns + 1)]
    upper = np.vstack([raw[:1], raw[:-1]])

    interpolated = (left + right + 2 * upper + 2) >> 2
    interpolated[0] = (left[0] + right[0] + 1) >> 1

    ys, xs = np.mgrid[0:height, 0:width]
    return np.where(cfa_color(xs, ys, cfa_x, cfa_y) == WHITE, raw, interpolated)


# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------
def pad_indices(size):
    """Source indices of positions -5 .. size + 4, for raw and for white."""
    position = np.arange(-REACH, size + REACH)
    raw_source = position.copy()
    raw_source = np.where(position < 0, position + 4, raw_source)
    raw_source = np.where(position < -4, position + 8, raw_source)
    raw_source = np.where(position >= size, position - 4, raw_source)
    raw_source = np.where(position >= size + 4, position - 8, raw_source)

    white_source = position.copy()
    white_source = np.where(position < 0, -position, white_source)
    white_source = np.where(position >= size, 2 * (size - 1) - position, white_source)
    return raw_source, white_source


# ------------------------------------------------------------------------------
# Normalization
# ------------------------------------------------------------------------------
def normalize(csum, wsum):
    csum = np.asarray(csum, dtype=np.int64)
    wsum = np.asarray(wsum, dtype=np.int64)
    recip = (1 << 24) // np.maximum(wsum, 1)
    return np.minimum(1023, (csum * recip + (1 << 23)) >> 24)


# ------------------------------------------------------------------------------
# Argument checks
# ------------------------------------------------------------------------------
def check_arguments(raw, width, height, phase, curve, shift, stripe=0, wide=False):
    if wide and width < 2 * REACH:
        raise ValueError(f"wide frame of {width} columns is narrower than the window")
    if not wide and (width % 24 or not 48 <= width <= 1536):
        raise ValueError(f"width {width} is not a multiple of 24 from 48 to 1536")
    if not 16 <= height <= 8191:
        raise ValueError(f"height {height} is not from 16 to 8191")
    if not 0 <= phase <= 63:
        raise ValueError(f"phase {phase} has bits above bit 5")
    if len(curve) != 16 or min(curve) < 0 or max(curve) > 255:
        raise ValueError("curve must hold 16 entries of 0 to 255")
    if not 0 <= shift <= 15:
        raise ValueError(f"shift {shift} is not from 0 to 15")
    if not 0 <= stripe <= 3:
        raise ValueError(f"stripe {stripe} has bits above bit 1")
    if raw.size != width * height:
        raise ValueError(f"raw holds {raw.size} samples, the frame needs {width * height}")
    if raw.min() < 0 or raw.max() > 1023:
        raise ValueError("raw samples must be 10 bits")


# ==============================================================================
# Pixel function
# ==============================================================================
def remosaic_frame(raw, W, H, phase, curve, shift, details=False, stripe=0, wide=False):
    """Output frame for one raw frame: H rows of W samples less the overlap columns
    that the STRIPE flags drop. The details cover every input column. A wide frame
    (a whole sensor line, of any width) is the reference for its stripes."""
    raw = np.asarray(raw, dtype=np.int64)
    check_arguments(raw, W, H, phase, curve, shift, stripe, wide)
    raw = raw.reshape(H, W)
    cfa_x, cfa_y, bayer_x, bayer_y = split_phase(phase)
    curve = np.asarray(curve, dtype=np.int64)

    # Padded planes
    white = white_plane(raw, cfa_x, cfa_y)
    raw_columns, white_columns = pad_indices(W)
    raw_rows, white_rows = pad_indices(H)
    raw_padded = raw[np.ix_(raw_rows, raw_columns)]
    white_padded = white[np.ix_(white_rows, white_columns)]

    def raw_at(dx, dy):
        return raw_padded[REACH + dy:REACH + dy + H, REACH + dx:REACH + dx + W]

    def white_at(dx, dy):
        return white_padded[REACH + dy:REACH + dy + H, REACH + dx:REACH + dx + W]

    ys, xs = np.mgrid[0:H, 0:W]
    wanted = bayer_color(xs, ys, bayer_x, bayer_y)
    target_patch = [white_at(i, j) for j in (-1, 0, 1) for i in (-1, 0, 1)]

    # Candidate sums and fallback
    wsum = np.zeros((H, W), dtype=np.int64)
    csum = np.zeros((H, W), dtype=np.int64)
    count = np.zeros((H, W), dtype=np.int64)
    fallback = np.full((H, W), -1, dtype=np.int64)
    for dx, dy in OFFSETS:
        is_candidate = cfa_color(xs + dx, ys + dy, cfa_x, cfa_y) == wanted
        if not is_candidate.any():
            continue
        sad = np.zeros((H, W), dtype=np.int64)
        for index, (i, j) in enumerate((i, j) for j in (-1, 0, 1) for i in (-1, 0, 1)):
            sad += np.abs(white_at(dx + i, dy + j) - target_patch[index])
        weight = np.where(is_candidate, curve[np.minimum(sad >> shift, 15)], 0)
        wsum += weight
        csum += weight * raw_at(dx, dy)
        count += is_candidate
        fallback = np.where(is_candidate & (fallback < 0), raw_at(dx, dy), fallback)

    output = np.where(wsum == 0, fallback, normalize(csum, wsum))
    first, end = kept_columns(W, stripe)
    output = output[:, first:end]
    if details:
        return output, {"white": white, "wsum": wsum, "csum": csum, "count": count,
                        "fallback": fallback}
    return output


# ------------------------------------------------------------------------------
# Stripes of a wide frame
# ------------------------------------------------------------------------------
def kept_columns(width, stripe):
    """First and end column of the output pixels that a stripe sends."""
    first = OVERLAP if stripe & LEFT_OVERLAP else 0
    end = width - OVERLAP if stripe & RIGHT_OVERLAP else width
    return first, end


def stripe_layout(widths):
    """First column and STRIPE value of each stripe, and the wide frame's width.
    Neighbours overlap by twice OVERLAP columns, so every pixel is sent once."""
    layout = []
    first = 0
    for index, width in enumerate(widths):
        stripe = (LEFT_OVERLAP if index > 0 else 0) | (RIGHT_OVERLAP if index < len(widths) - 1 else 0)
        layout.append((first, stripe))
        first += width - 2 * OVERLAP
    return layout, first + 2 * OVERLAP


def phase_at_column(phase, column):
    """PHASE of a stripe whose column 0 is the given column of the wide frame."""
    cfa_x, cfa_y, bayer_x, bayer_y = split_phase(phase)
    return phase_value((cfa_x + column) % 4, cfa_y, (bayer_x + column) % 2, bayer_y)


# ------------------------------------------------------------------------------
# Fallback table
# ------------------------------------------------------------------------------
def fallback_offset(wanted, u, v):
    for dx, dy in OFFSETS:
        if int(cfa_color(u + dx, v + dy, 0, 0)) == wanted:
            return dx, dy
    raise ValueError("no candidate in the search window")


def fallback_table():
    rule = "======  =====  " + "  ".join(["=" * 10] * 4)
    lines = [rule, "wanted  ``v``  " + "".join(f"``u = {u}``".ljust(12) for u in range(4)).rstrip(), rule]
    for wanted in (RED, GREEN, BLUE):
        for v in range(4):
            cells = [f"({dx}, {dy})".ljust(12) for dx, dy in (fallback_offset(wanted, u, v) for u in range(4))]
            lines.append(f"{COLOR_NAMES[wanted]:<8}{v:<7}" + "".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ==============================================================================
# Stream level
# ==============================================================================
def pack_beats(frame):
    """TDATA words of a frame, two samples a beat in raster order."""
    samples = np.asarray(frame, dtype=np.int64).reshape(-1, 2)
    return [int(even) | (int(odd) << 16) for even, odd in samples]


def unpack_beats(words):
    samples = []
    for word in words:
        samples += [word & 0x3FF, (word >> 16) & 0x3FF]
    return samples


def accept_stream(beats, W, H):
    """Framing of input beats (tdata, tuser, tlast) by count, with the STATUS error bits."""
    frames = []
    status = 0
    current = None
    beats_per_line = W // 2
    for tdata, tuser, tlast in beats:
        if current is None:
            if not tuser:
                status |= 1 << 10
                continue
            current = []
        elif tuser:
            status |= 1 << 9
        beat = len(current)
        if bool(tlast) != (beat % beats_per_line == beats_per_line - 1):
            status |= 1 << 8
        current.append(tdata)
        if len(current) == beats_per_line * H:
            frames.append(unpack_beats(current))
            current = None
    return frames, status


# ------------------------------------------------------------------------------
# Registers that shape the pixels
# ------------------------------------------------------------------------------
ADDRESS_WIDTH  = 0x02
ADDRESS_HEIGHT = 0x03
ADDRESS_PHASE  = 0x04
ADDRESS_SHIFT  = 0x05
ADDRESS_COMMIT = 0x06
ADDRESS_STRIPE = 0x0A
ADDRESS_CURVE  = 0x10

FrameSettings = collections.namedtuple("FrameSettings", "width height phase stripe curve shift")


class RegisterFile:
    """Live registers, the committed curve bank and the tiles' copy of the curve."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.width = 64
        self.height = 0x1800
        self.phase = RESET_PHASE
        self.stripe = 0
        self.shift = RESET_SHIFT
        self.curve = list(RESET_CURVE)
        self.committed_shift = RESET_SHIFT
        self.committed_curve = list(RESET_CURVE)
        self.pending = True
        self.tile_shift = 0
        self.tile_curve = [0] * 16

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == ADDRESS_WIDTH:
            self.width = min(max(value, 2), 64)
        elif address == ADDRESS_HEIGHT:
            self.height = min(max(value, 16), 8191)
        elif address == ADDRESS_PHASE:
            self.phase = value & 0x3F
        elif address == ADDRESS_STRIPE:
            self.stripe = value & 3
        elif address == ADDRESS_SHIFT:
            self.shift = value & 0xF
        elif address == ADDRESS_COMMIT and value & 1:
            # The bank is copied at the commit, so later writes wait for the next one
            self.committed_shift = self.shift
            self.committed_curve = list(self.curve)
            self.pending = True
        elif ADDRESS_CURVE <= address < ADDRESS_CURVE + 16:
            self.curve[address - ADDRESS_CURVE] = value & 0xFF

    def read(self, address):
        if ADDRESS_CURVE <= address < ADDRESS_CURVE + 16:
            return self.curve[address - ADDRESS_CURVE]
        return {ADDRESS_WIDTH: self.width, ADDRESS_HEIGHT: self.height, ADDRESS_PHASE: self.phase,
                ADDRESS_STRIPE: self.stripe, ADDRESS_SHIFT: self.shift,
                ADDRESS_COMMIT: int(self.pending)}.get(address, 0)

    def start_of_frame(self):
        """Settings of the frame that starts now. PHASE reaches the tiles at every
        start of frame, the committed curve only after a commit."""
        if self.pending:
            self.tile_shift = self.committed_shift
            self.tile_curve = list(self.committed_curve)
            self.pending = False
        return FrameSettings(24 * self.width, self.height, self.phase, self.stripe,
                             tuple(self.tile_curve), self.tile_shift)


# ==============================================================================
# Command line
# ==============================================================================
def main(argv=None):
    parser = argparse.ArgumentParser(description="Remosaic engine reference model")
    parser.add_argument("--fallback-table", action="store_true",
                        help="print the zero-weight fallback table in the specification's layout")
    arguments = parser.parse_args(argv)
    if arguments.fallback_table:
        print(fallback_table())
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
