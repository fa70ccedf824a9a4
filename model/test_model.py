# ==============================================================================
# test_model.py : unit checks of the reference model
# ==============================================================================

import pathlib
import re

import numpy as np
import pytest

import remosaic_model as model

SPEC = pathlib.Path(__file__).resolve().parent.parent / "doc" / "spec.rst"


# ------------------------------------------------------------------------------
# Scalar reference, written from the padding table and formulas one by one
# ------------------------------------------------------------------------------
def raw_source(position, size):
    if -4 <= position <= -1:
        return 4 + position
    if position == -5:
        return 3
    if size <= position <= size + 3:
        return size - 5 + (position - size + 1)
    if position == size + 4:
        return size - 4
    return position


def white_source(position, size):
    if -5 <= position <= -1:
        return -position
    if size <= position <= size + 3:
        return size - 1 - (position - size + 1)
    if position == size + 4:
        return size - 6
    return position


def scalar_color(x, y, cfa_x, cfa_y):
    u, v = (x + cfa_x) % 4, (y + cfa_y) % 4
    site = (u + v) % 4
    if site in (0, 2):
        return model.WHITE
    if site == 3:
        return model.GREEN
    return model.RED if v % 2 == 0 else model.BLUE


def scalar_reference(raw, phase, curve, shift):
    height, width = len(raw), len(raw[0])
    cfa_x, cfa_y = phase & 3, (phase >> 2) & 3
    bayer_x, bayer_y = (phase >> 4) & 1, (phase >> 5) & 1

    # White plane
    white = [row[:] for row in raw]
    for y in range(height):
        for x in range(width):
            if scalar_color(x, y, cfa_x, cfa_y) == model.WHITE:
                continue
            left = raw[y][x - 1] if x > 0 else raw[y][x + 1]
            right = raw[y][x + 1] if x < width - 1 else raw[y][x - 1]
            if y == 0:
                white[y][x] = (left + right + 1) >> 1
            else:
                white[y][x] = (left + right + 2 * raw[y - 1][x] + 2) >> 2

    def raw_at(px, py):
        return raw[raw_source(py, height)][raw_source(px, width)]

    def white_at(px, py):
        return white[white_source(py, height)][white_source(px, width)]

    def pixel(x, y):
        p, q = (x + bayer_x) % 2, (y + bayer_y) % 2
        wanted = model.RED if (p, q) == (0, 0) else model.BLUE if (p, q) == (1, 1) else model.GREEN
        target = [white_at(x + i, y + j) for j in (-1, 0, 1) for i in (-1, 0, 1)]
        wsum = csum = 0
        candidates = []
        for dy in range(-4, 5):
            for dx in range(-4, 5):
                if scalar_color(x + dx, y + dy, cfa_x, cfa_y) != wanted:
                    continue
                patch = [white_at(x + dx + i, y + dy + j) for j in (-1, 0, 1) for i in (-1, 0, 1)]
                sad = sum(abs(a - b) for a, b in zip(target, patch))
                weight = curve[min(sad >> shift, 15)]
                wsum += weight
                csum += weight * raw_at(x + dx, y + dy)
                candidates.append((dx * dx + dy * dy, dy, dx))
        if wsum == 0:
            _, dy, dx = min(candidates)
            return raw_at(x + dx, y + dy)
        return min(1023, (csum * ((1 << 24) // wsum) + (1 << 23)) >> 24)

    return pixel


def textured_frame(width, height, seed):
    rng = np.random.default_rng(seed)
    ys, xs = np.mgrid[0:height, 0:width]
    base = 300 + 8 * xs + 12 * ys + rng.integers(0, 24, (height, width))
    base[:, width // 2:] += 200
    return np.clip(base, 0, 1023)


def mismatches(reference, raw, phase, curve, shift, pixels):
    height, width = raw.shape
    output = reference(raw, width, height, phase, curve, shift)
    pixel = scalar_reference(raw.tolist(), phase, curve, shift)
    return [(x, y) for x, y in pixels if output[y, x] != pixel(x, y)]


def edge_pixels(width, height):
    return [(x, y) for y in range(height) for x in range(width)
            if min(x, y, width - 1 - x, height - 1 - y) < 6]


def spec_fallback_block():
    lines = SPEC.read_text().splitlines()
    start = lines.index("2.7 Zero-weight rule")
    first = next(n for n in range(start, len(lines)) if lines[n].startswith("======  ====="))
    return "\n".join(lines[first:first + 16])


def table_differences(block_a, block_b):
    return [(a, b) for a, b in zip(block_a.splitlines(), block_b.splitlines()) if a != b]


# ==============================================================================
# Hand-worked pixels
# ==============================================================================
def flat_color_frame(width, height, phase, values):
    cfa_x, cfa_y, _, _ = model.split_phase(phase)
    ys, xs = np.mgrid[0:height, 0:width]
    colors = model.cfa_color(xs, ys, cfa_x, cfa_y)
    return np.select([colors == color for color in (model.WHITE, model.RED, model.GREEN, model.BLUE)],
                     values)


@pytest.mark.parametrize("phase", [0, 0x10, 0x20, 0x35, 0x0B])
def test_flat_white_gives_wanted_color(phase):
    raw = flat_color_frame(48, 16, phase, [400, 200, 300, 500])
    output = model.remosaic_frame(raw, 48, 16, phase, model.RESET_CURVE, model.RESET_SHIFT)
    ys, xs = np.mgrid[0:16, 0:48]
    wanted = model.bayer_color(xs, ys, (phase >> 4) & 1, (phase >> 5) & 1)
    assert (output == np.select([wanted == model.RED, wanted == model.GREEN], [200, 300], 500)).all()


def test_hand_worked_pixel():
    # Target (20, 8) is a W site wanting R, with ten R candidates. A step of 8
    # on W site (21, 9) gives the white values 402, 408, 402 on row 9 and 404
    # at (21, 10). Sads are 14 at (1, 0), 12 at (-1, 2) and (3, 2), 10 else.
    raw = flat_color_frame(48, 16, 0, [400, 200, 300, 500])
    raw[9, 21] = 408
    raw[8, 21] = 1000
    raw[10, 19] = 0
    curve = [0] * 16
    curve[5], curve[6], curve[7] = 100, 50, 20

    output, details = model.remosaic_frame(raw, 48, 16, 0, curve, 1, details=True)
    assert details["white"][9, 19:23].tolist() == [400, 402, 408, 402]
    assert details["white"][10, 21] == 404
    assert details["count"][8, 20] == 10
    assert details["wsum"][8, 20] == 7 * 100 + 2 * 50 + 20
    assert details["csum"][8, 20] == 7 * 100 * 200 + 50 * 0 + 50 * 200 + 20 * 1000

    # floor(2^24 / 820) = 20460, (170000 x 20460 + 2^23) >> 24 = 207
    assert output[8, 20] == 207


@pytest.mark.parametrize("phase, x, y, source", [
    (3, 0, 0, (0, 2)),
    (20, 0, 0, (3, 3)),
    (53, 47, 15, (44, 15)),
    (41, 10, 15, (10, 12)),
])
def test_hand_worked_fallback_at_edges(phase, x, y, source):
    # Offsets from the fallback table: (0, -2), (-1, -1), (1, 0) and (0, 1)
    ys, xs = np.mgrid[0:16, 0:48]
    raw = (37 * xs + 101 * ys) % 1024
    output = model.remosaic_frame(raw, 48, 16, phase, [0] * 16, 0)
    assert output[y, x] == raw[source[1], source[0]]


# ==============================================================================
# White plane
# ==============================================================================
def test_white_interpolation_row_zero_and_line_ends():
    raw = np.full((16, 48), 600)
    raw[0, 0], raw[0, 2] = 101, 204
    raw[1, 1], raw[0, 46] = 350, 77
    raw[2, 46], raw[1, 47] = 500, 91
    white = model.white_plane(raw, 0, 0)
    assert white[0, 1] == (101 + 204 + 1) >> 1 == 153
    assert white[1, 0] == (350 + 350 + 2 * 101 + 2) >> 2 == 226
    assert white[0, 47] == 77
    assert white[2, 47] == (500 + 500 + 2 * 91 + 2) >> 2 == 296
    assert white[0, 0] == 101

    white = model.white_plane(raw, 1, 0)
    assert white[0, 0] == raw[0, 1] == 600


# ==============================================================================
# Padding
# ==============================================================================
@pytest.mark.parametrize("size", [16, 17, 48, 1536])
def test_padding_indices_follow_table(size):
    raw_index, white_index = model.pad_indices(size)
    positions = range(-5, size + 5)
    assert raw_index.tolist() == [raw_source(p, size) for p in positions]
    assert white_index.tolist() == [white_source(p, size) for p in positions]
    assert raw_index[0] == 3 and raw_index[-1] == size - 4
    assert white_index[0] == 5 and white_index[-1] == size - 6


@pytest.mark.parametrize("phase", [0, 0x1B, 0x26, 0x3D])
def test_every_edge_and_corner_against_scalar(phase):
    raw = textured_frame(48, 16, seed=phase)
    curve = [255, 200, 150, 100, 60, 30, 10, 5, 0, 0, 0, 0, 0, 0, 0, 0]
    assert mismatches(model.remosaic_frame, raw, phase, curve, 5, edge_pixels(48, 16)) == []


def test_whole_frame_against_scalar():
    raw = textured_frame(72, 17, seed=7)
    pixels = [(x, y) for y in range(17) for x in range(72)]
    assert mismatches(model.remosaic_frame, raw, 0x2D, model.RESET_CURVE, 4, pixels) == []


def test_mirrored_raw_padding_is_caught(monkeypatch):
    # A mirror for raw samples, the error the translation rule avoids, must
    # show up in the edge check.
    def mirrored(size):
        _, white_index = original(size)
        return white_index, white_index

    original = model.pad_indices
    monkeypatch.setattr(model, "pad_indices", mirrored)
    raw = textured_frame(48, 16, seed=0)
    assert mismatches(model.remosaic_frame, raw, 0, [0] * 16, 0, edge_pixels(48, 16)) != []


# ==============================================================================
# Candidates and fallback
# ==============================================================================
def test_candidate_counts_and_slot_template():
    for wanted in (model.RED, model.GREEN, model.BLUE):
        for u in range(4):
            for v in range(4):
                total = 0
                plus_four = 0
                for dy in range(-4, 5):
                    columns = [dx for dx in range(-4, 5)
                               if scalar_color(u + dx, v + dy, 0, 0) == wanted]
                    total += len(columns)
                    if not columns:
                        continue
                    first = columns[0]
                    assert -4 <= first <= -1
                    assert columns == ([first, first + 4, 4] if first == -4 else [first, first + 4])
                    plus_four += 4 in columns
                assert 8 <= total <= 21
                assert plus_four <= 3


def test_fallback_table_matches_spec():
    assert table_differences(model.fallback_table(), spec_fallback_block()) == []
    for line in spec_fallback_block().splitlines()[3:-1]:
        name, v, *cells = line.split(None, 2)
        offsets = [tuple(map(int, pair)) for pair in re.findall(r"\((-?\d), (-?\d)\)", cells[0])]
        wanted = {"R": model.RED, "G": model.GREEN, "B": model.BLUE}[name]
        for u, offset in enumerate(offsets):
            candidates = [(dx * dx + dy * dy, dy, dx) for dy in range(-4, 5) for dx in range(-4, 5)
                          if scalar_color(u + dx, int(v) + dy, 0, 0) == wanted]
            _, dy, dx = min(candidates)
            assert offset == (dx, dy)


def test_wrong_fallback_table_is_caught():
    wrong = spec_fallback_block().replace("(1, 0)      (0, 0)      (-1, 0)     (0, -2)",
                                          "(1, 0)      (0, 0)      (-1, 0)     (0, 2)")
    assert table_differences(model.fallback_table(), wrong) != []


# ==============================================================================
# Normalization
# ==============================================================================
def test_reciprocal_error_bound():
    # The error grows with csum, so csum = 1023 x wsum is the worst case of each wsum
    wsum = np.arange(1, 21 * 255 + 1, dtype=np.int64)
    csum = 1023 * wsum
    recip = (1 << 24) // wsum
    error = (csum * ((1 << 24) - recip * wsum)) / (wsum * float(1 << 24))
    assert error.max() <= 0.37
    assert (((csum * recip + (1 << 23)) >> 24) <= 1023).all()

    rng = np.random.default_rng(3)
    wsum = rng.integers(1, 21 * 255 + 1, 200000)
    csum = (rng.random(200000) * 1023 * wsum).astype(np.int64)
    rounded = (2 * csum + wsum) // (2 * wsum)
    output = model.normalize(csum, wsum)
    assert ((output == rounded) | (output == rounded - 1)).all()


# ==============================================================================
# Stream level
# ==============================================================================
def test_packing_and_framing_by_count():
    frame = np.arange(48 * 16) % 1024
    words = model.pack_beats(frame)
    assert words[0] == 0 | (1 << 16)
    assert words[1] == 2 | (3 << 16)
    beats = [(0x3FF, 0, 0)] * 3
    for index, word in enumerate(words):
        beats.append((word, index in (0, 100), (index % 24 == 23) != (index == 50)))
    frames, status = model.accept_stream(beats, 48, 16)
    assert frames == [frame.tolist()]
    assert status == 0x700


def test_cfa_pattern_at_phase_zero():
    ys, xs = np.mgrid[0:4, 0:4]
    names = np.array(["W", "R", "G", "B"])[model.cfa_color(xs, ys, 0, 0)]
    assert [" ".join(row) for row in names] == ["W R W G", "B W G W", "W G W R", "G W B W"]
    for cfa_x in range(4):
        for cfa_y in range(4):
            colors = model.cfa_color(xs, ys, cfa_x, cfa_y)
            assert all(colors[y, x] == scalar_color(x, y, cfa_x, cfa_y) for y in range(4) for x in range(4))


# ==============================================================================
# Stripes of a wide frame
# ==============================================================================
RAMP_CURVE = [255 - 16 * entry for entry in range(16)]


def stripe_outputs(raw, widths, phase, curve, shift):
    layout, total = model.stripe_layout(widths)
    assert total == raw.shape[1]
    outputs = []
    for (first, stripe), width in zip(layout, widths):
        piece = raw[:, first:first + width]
        outputs.append(model.remosaic_frame(piece, width, raw.shape[0], model.phase_at_column(phase, first),
                                            curve, shift, stripe=stripe))
    return outputs


def seam_columns(raw, widths, overlap, phase, curve, shift):
    # Stripes cut with any overlap and cropped by it, without the model's flags
    height = raw.shape[0]
    pieces = []
    first = 0
    for index, width in enumerate(widths):
        output = model.remosaic_frame(raw[:, first:first + width], width, height,
                                      model.phase_at_column(phase, first), curve, shift)
        left = overlap if index > 0 else 0
        right = width - overlap if index < len(widths) - 1 else width
        pieces.append(output[:, left:right])
        first += width - 2 * overlap
    joined = np.hstack(pieces)
    whole = model.remosaic_frame(raw, first + 2 * overlap, height, phase, curve, shift, wide=True)
    return sorted(set(np.nonzero(joined != whole)[1].tolist()))


@pytest.mark.parametrize("widths, phase", [
    ((48, 72, 48), 0x2D),
    ((96, 120, 72), 0x00),
    ((48, 48, 48, 48), 0x1B),
])
def test_stripes_join_without_seam(widths, phase):
    _, total = model.stripe_layout(widths)
    raw = np.random.default_rng(total).integers(0, 1024, (18, total))
    raw[:, total // 3:total // 2] = textured_frame(total // 2 - total // 3, 18, seed=phase)
    for curve, shift in ((RAMP_CURVE, 8), (model.RESET_CURVE, 6)):
        outputs = stripe_outputs(raw, widths, phase, curve, shift)
        assert [output.shape[1] for output in outputs] == [
            width - model.OVERLAP * ((index > 0) + (index < len(widths) - 1)) for index, width in enumerate(widths)]
        whole = model.remosaic_frame(raw, total, 18, phase, curve, shift, wide=True)
        assert (np.hstack(outputs) == whole).all()


@pytest.mark.parametrize("overlap", [4, 5])
def test_short_overlap_leaves_seam(overlap):
    # Five columns are one short: the white sample at a stripe's column 0 takes
    # its left neighbour from the right.
    raw = np.random.default_rng(overlap).integers(0, 1024, (18, 168 - 4 * overlap))
    columns = seam_columns(raw, (48, 72, 48), overlap, 0, RAMP_CURVE, 8)
    assert columns != []
    assert all(min(abs(column - seam) for seam in (48 - overlap, 120 - 3 * overlap)) < 6 for column in columns)


def test_full_overlap_has_no_seam():
    raw = np.random.default_rng(6).integers(0, 1024, (18, 144))
    assert seam_columns(raw, (48, 72, 48), 6, 0, RAMP_CURVE, 8) == []


def test_stripe_flags_drop_overlap_columns():
    raw = textured_frame(48, 16, seed=4)
    whole = model.remosaic_frame(raw, 48, 16, 0x26, model.RESET_CURVE, 6)
    for stripe, (first, end) in ((0, (0, 48)), (1, (6, 48)), (2, (0, 42)), (3, (6, 42))):
        output = model.remosaic_frame(raw, 48, 16, 0x26, model.RESET_CURVE, 6, stripe=stripe)
        assert model.kept_columns(48, stripe) == (first, end)
        assert (output == whole[:, first:end]).all()
    with pytest.raises(ValueError):
        model.remosaic_frame(raw, 48, 16, 0, model.RESET_CURVE, 6, stripe=4)


def test_phase_at_column():
    assert model.phase_at_column(0x2D, 0) == 0x2D
    assert model.phase_at_column(0x2D, 36) == 0x2D
    assert model.phase_at_column(0x2D, 3) == model.phase_value(0, 3, 1, 1)
    assert model.phase_at_column(0x13, 1) == model.phase_value(0, 0, 0, 0)


# ==============================================================================
# Registers, commit and replay
# ==============================================================================
CURVE_A = [250, 200, 160, 120, 90, 70, 50, 35, 25, 18, 12, 8, 5, 3, 1, 0]
CURVE_B = [100 + entry for entry in range(16)]


def write_curve(registers, curve, shift, entries=range(16)):
    registers.write(model.ADDRESS_SHIFT, shift)
    for entry in entries:
        registers.write(model.ADDRESS_CURVE + entry, curve[entry])


def commit_problems(register_class):
    problems = []
    registers = register_class()
    registers.start_of_frame()

    # Commit A, then B written in part without a commit
    write_curve(registers, CURVE_A, 7)
    registers.write(model.ADDRESS_COMMIT, 1)
    write_curve(registers, CURVE_B, 3, range(10))
    settings = registers.start_of_frame()
    if settings.curve != tuple(CURVE_A) or settings.shift != 7:
        problems.append("frame after the commit does not use A")
    if registers.read(model.ADDRESS_CURVE + 2) != CURVE_B[2] or registers.read(model.ADDRESS_SHIFT) != 3:
        problems.append("reads do not return the live registers")

    # No commit: A stays; then B committed
    if registers.start_of_frame().curve != tuple(CURVE_A):
        problems.append("frame without a commit does not keep A")
    write_curve(registers, CURVE_B, 3)
    registers.write(model.ADDRESS_COMMIT, 1)
    settings = registers.start_of_frame()
    if settings.curve != tuple(CURVE_B) or settings.shift != 3:
        problems.append("frame after the second commit does not use B")

    # Two commits: the second counts, and writes after it do not
    write_curve(registers, CURVE_A, 9)
    registers.write(model.ADDRESS_COMMIT, 1)
    write_curve(registers, CURVE_B, 2)
    registers.write(model.ADDRESS_COMMIT, 1)
    write_curve(registers, CURVE_A, 11, range(4, 8))
    settings = registers.start_of_frame()
    if settings.curve != tuple(CURVE_B) or settings.shift != 2:
        problems.append("two commits do not give the curve of the second")
    return problems


class LiveReplay(model.RegisterFile):
    # The rule before the committed bank: the replay sent the live registers
    def start_of_frame(self):
        if self.pending:
            self.committed_curve, self.committed_shift = list(self.curve), self.shift
        return super().start_of_frame()


def test_commit_copies_curve_and_shift():
    assert commit_problems(model.RegisterFile) == []


def test_replay_of_live_registers_is_caught():
    assert commit_problems(LiveReplay) != []


def test_phase_and_stripe_at_every_start_of_frame():
    registers = model.RegisterFile()
    registers.write(model.ADDRESS_PHASE, 0x16)
    write_curve(registers, CURVE_A, 5)
    registers.write(model.ADDRESS_COMMIT, 1)
    first = registers.start_of_frame()
    assert (first.phase, first.curve, first.shift) == (0x16, tuple(CURVE_A), 5)
    assert registers.read(model.ADDRESS_COMMIT) == 0

    registers.write(model.ADDRESS_PHASE, 0x17)
    registers.write(model.ADDRESS_STRIPE, 0xFFFFFFFF)
    registers.write(model.ADDRESS_WIDTH, 0x100)
    second = registers.start_of_frame()
    assert (second.phase, second.stripe, second.width) == (0x17, 3, 1536)
    assert (second.curve, second.shift) == (tuple(CURVE_A), 5)


def test_core_reset_replays_reset_curve():
    registers = model.RegisterFile()
    write_curve(registers, CURVE_A, 5)
    registers.write(model.ADDRESS_COMMIT, 1)
    registers.start_of_frame()
    registers.core_reset()
    assert registers.read(model.ADDRESS_COMMIT) == 1
    assert registers.read(model.ADDRESS_STRIPE) == 0
    registers.write(model.ADDRESS_PHASE, 0x2B)
    settings = registers.start_of_frame()
    assert settings == model.FrameSettings(1536, 0x1800, 0x2B, 0, model.RESET_CURVE, model.RESET_SHIFT)
