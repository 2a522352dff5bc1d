#!/usr/bin/env python3
"""Reference model of Potoroo-SEG, bit exact to the specification."""

import argparse
import copy
import re
import sys
import time
from pathlib import Path

import numpy as np

LINE_PIXELS = 1024
BLOCK_COLUMNS = 256
BLOCK_SIZE = 4
MAP_ROWS = 8


def candidates_from_rtl(root=None):
    root = Path(__file__).resolve().parents[1] if root is None else Path(root)
    text = (root / "rtl" / "potoroo_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+CANDIDATES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError("CANDIDATES not found in rtl/potoroo_pkg.sv")
    return int(match.group(1))


CANDIDATES = candidates_from_rtl()


def resolve_candidates(candidates):
    return CANDIDATES if candidates is None else int(candidates)


# Readings of the specification
#
# The label map holds the previous strip's labels until a block row is loaded. We fill every
# slot with a halftone code at the strip start, so a read that the pass state table should
# have excluded shows up in the labels instead of hiding behind a zero.
STALE_LABEL = 15

# The classifier writes block row j while the row is incoming (line 4j+6 into line 4j+7), and
# no pass uses an incoming row. We therefore load the whole row in one go just before its first
# pending pass, 3(4j+7)+1, and the slot keeps row j-8's labels until then.
LOAD_LINE_OFFSET = 7
LOAD_PASS = 1

# The state table calls a row beyond the strip invalid once the strip has ended. Such a row
# enters the map in line 4j+6 or later, well after the strip end, so we test the row alone.


def row_beyond_strip(block_row, height):
    return BLOCK_SIZE * block_row > height - 1


# Label codes and pass states
CONTONE = 0
TEXT = 1
NEUTRAL_TEXT = 2
HALFTONE = 8

INVALID, INCOMING, PENDING, FROZEN, HISTORY = range(5)

# Register map
ADDRESS_STATUS = 0x02
ADDRESS_COMMIT = 0x05
ADDRESS_MODE = 0x08
ADDRESS_THRESHOLDS = 0x09
ADDRESS_HALFTONE = 0x0A
ADDRESS_UNSHARP = 0x0B
ADDRESS_PERIOD_CLASS = 0x0C
ADDRESS_KERNEL = 0x10

STATUS_COMMIT_PENDING = 0x4

# every register of the programmed copy, whatever the number of candidates
CONFIG_ADDRESSES = frozenset(range(ADDRESS_MODE, ADDRESS_PERIOD_CLASS + 3)) | \
    frozenset(range(ADDRESS_KERNEL, ADDRESS_KERNEL + 16))

DEFAULT_KERNEL = (36, 24, 16, 6, 4, 1)


class Config:

    def __init__(self, candidates=None):
        candidates = resolve_candidates(candidates)
        self.bypass = False
        self.edge_threshold = 0x30
        self.chroma_threshold = 0x18
        self.text_min_edges = 3
        self.ht_min_h = 2
        self.ht_min_v = 1
        self.gain = 0x10
        self.period_class = [(True, min(7, i // 2)) for i in range(candidates)]
        self.kernels = [DEFAULT_KERNEL] * 8

    @property
    def candidates(self):
        return len(self.period_class)

    def __eq__(self, other):
        return isinstance(other, Config) and vars(self) == vars(other)

    def __repr__(self):
        fields = ", ".join(f"{name}={value!r}" for name, value in vars(self).items())
        return f"Config({fields})"

    @classmethod
    def from_registers(cls, registers, candidates=None):
        config = cls(candidates)
        for address, value in sorted(registers.items()):
            config.apply_write(address, value)
        return config

    def apply_write(self, address, value):
        value = int(value) & 0xFFFF_FFFF
        if address == ADDRESS_MODE:
            self.bypass = bool(value & 1)
        elif address == ADDRESS_THRESHOLDS:
            self.edge_threshold = value & 0xFF
            self.chroma_threshold = (value >> 8) & 0xFF
            self.text_min_edges = (value >> 16) & 0x7
        elif address == ADDRESS_HALFTONE:
            self.ht_min_h = value & 0xFF
            self.ht_min_v = (value >> 8) & 0xFF
        elif address == ADDRESS_UNSHARP:
            self.gain = value & 0xFF
        elif ADDRESS_PERIOD_CLASS <= address < ADDRESS_PERIOD_CLASS + 3:
            first = 8 * (address - ADDRESS_PERIOD_CLASS)
            for i in range(first, min(first + 8, self.candidates)):
                entry = (value >> (4 * (i - first))) & 0xF
                self.period_class[i] = (bool(entry & 8), entry & 7)
        elif ADDRESS_KERNEL <= address < ADDRESS_KERNEL + 16:
            kernel = (address - ADDRESS_KERNEL) // 2
            coefficients = list(self.kernels[kernel])
            if (address - ADDRESS_KERNEL) % 2 == 0:
                coefficients[0:4] = [(value >> (8 * i)) & 0xFF for i in range(4)]
            else:
                coefficients[4:6] = [(value >> (8 * i)) & 0xFF for i in range(2)]
            self.kernels[kernel] = tuple(coefficients)

    def register_writes(self):
        self.check_ranges()
        writes = [
            (ADDRESS_MODE, int(self.bypass)),
            (ADDRESS_THRESHOLDS,
             self.edge_threshold | self.chroma_threshold << 8 | self.text_min_edges << 16),
            (ADDRESS_HALFTONE, self.ht_min_h | self.ht_min_v << 8),
            (ADDRESS_UNSHARP, self.gain),
        ]

        # period table, eight entries a word
        for word in range((self.candidates + 7) // 8):
            data = 0
            for i in range(8 * word, min(8 * word + 8, self.candidates)):
                enable, class_index = self.period_class[i]
                data |= (int(bool(enable)) << 3 | class_index) << (4 * (i - 8 * word))
            writes.append((ADDRESS_PERIOD_CLASS + word, data))

        # kernels, two words each
        for kernel, coefficients in enumerate(self.kernels):
            c0, c1, c2, c3, c4, c5 = coefficients
            writes.append((ADDRESS_KERNEL + 2 * kernel, c0 | c1 << 8 | c2 << 16 | c3 << 24))
            writes.append((ADDRESS_KERNEL + 2 * kernel + 1, c4 | c5 << 8))
        return writes

    def check_ranges(self):
        byte_fields = ("edge_threshold", "chroma_threshold", "ht_min_h", "ht_min_v", "gain")
        for name in byte_fields:
            if not 0 <= getattr(self, name) <= 0xFF:
                raise ValueError(f"{name} does not fit its register field")
        if not 0 <= self.text_min_edges <= 7:
            raise ValueError("text_min_edges does not fit its register field")
        if len(self.kernels) != 8 or any(len(kernel) != 6 for kernel in self.kernels):
            raise ValueError("eight kernels of six coefficients are needed")
        if any(not 0 <= coefficient <= 0xFF for kernel in self.kernels for coefficient in kernel):
            raise ValueError("kernel coefficient does not fit its register field")
        if any(not 0 <= class_index <= 7 for _, class_index in self.period_class):
            raise ValueError("period class index does not fit its register field")


class RegisterFile:
    """Programmed and active configuration, and the commit between them.

    Accesses and strip starts are applied in time order. Where both fall in one cycle, the load
    goes first, which gives the outcomes that the interface page fixes for that cycle.
    """

    def __init__(self, candidates=None):
        self.programmed = Config(candidates)
        self.active = Config(candidates)
        self.commit_pending = False

    def write(self, address, value):
        if address == ADDRESS_COMMIT:
            self.commit_pending |= bool(value & 1)
        elif address in CONFIG_ADDRESSES:
            self.programmed.apply_write(address, value)
            self.commit_pending = False

    def read(self, address):
        if address == ADDRESS_COMMIT:
            return int(self.commit_pending)
        if address == ADDRESS_STATUS:
            # BUSY and DRAINING come from the pixel path, which is not timed here
            return STATUS_COMMIT_PENDING if self.commit_pending else 0
        if address in CONFIG_ADDRESSES:
            return dict(self.programmed.register_writes()).get(address, 0)
        raise ValueError(f"register 0x{address:02x} is not kept by the model")

    def strip_start(self):
        if self.commit_pending:
            self.active = copy.deepcopy(self.programmed)
            self.commit_pending = False
        return copy.deepcopy(self.active)


# Pixel planes and the extended image

def block_rows(height):
    return (height + BLOCK_SIZE - 1) // BLOCK_SIZE


def split_pixels(pixels):
    pixels = np.asarray(pixels)
    if pixels.ndim != 2 or pixels.shape[1] != LINE_PIXELS or pixels.shape[0] < 1:
        raise ValueError("pixels must be an array of shape [H, 1024] with H >= 1")
    pixels = pixels.astype(np.int64)
    return pixels & 0xFF, (pixels >> 8) & 0xFF


def extended(plane, rows, columns):
    height, width = plane.shape
    rows = np.clip(rows, 0, height - 1)
    columns = np.clip(columns, 0, width - 1)
    return plane[rows[:, None], columns[None, :]]


def window_views(padded, radius, height, width):
    size = 2 * radius + 1
    for dy in range(size):
        for dx in range(size):
            yield dy - radius, dx - radius, padded[dy:dy + height, dx:dx + width]


def expand_blocks(block_values, height):
    return np.repeat(np.repeat(block_values, BLOCK_SIZE, axis=0), BLOCK_SIZE, axis=1)[:height]


# Peaks

def peaks(pixels):
    luma, _ = split_pixels(pixels)
    height = luma.shape[0]
    padded = extended(luma, np.arange(-1, height + 1), np.arange(-1, LINE_PIXELS + 1))
    centre = luma

    # strict against the neighbours earlier in raster order, equality allowed against the later ones
    total = np.zeros_like(luma)
    minimum = np.ones(luma.shape, bool)
    maximum = np.ones(luma.shape, bool)
    for dy, dx, neighbour in window_views(padded, 1, height, LINE_PIXELS):
        total += neighbour
        if (dy, dx) < (0, 0):
            minimum &= centre < neighbour
            maximum &= centre > neighbour
        elif (dy, dx) > (0, 0):
            minimum &= centre <= neighbour
            maximum &= centre >= neighbour
    peak_map = np.where(total >= 9 * 128, minimum, maximum)

    # Replication makes the later neighbours of the last row and column copies of the pixel,
    # which the comparison would accept, so the border is cleared here. The last row is
    # H-1 of the strip as taken, fill included.
    peak_map[[0, height - 1], :] = False
    peak_map[:, [0, LINE_PIXELS - 1]] = False
    return peak_map


# Edge and colour features

def features(pixels, config):
    luma, chroma = split_pixels(pixels)
    height = luma.shape[0]
    blocks = block_rows(height)
    rows = np.arange(BLOCK_SIZE * blocks)
    columns = np.arange(LINE_PIXELS)

    # gradient
    padded = extended(luma, np.arange(-1, rows.size + 1), np.arange(-1, LINE_PIXELS + 1))
    highest = np.full((rows.size, LINE_PIXELS), -1, np.int64)
    lowest = np.full((rows.size, LINE_PIXELS), 256, np.int64)
    for _, _, sample in window_views(padded, 1, rows.size, LINE_PIXELS):
        highest = np.maximum(highest, sample)
        lowest = np.minimum(lowest, sample)
    strong = highest - lowest >= config.edge_threshold

    # chroma magnitude over the Cb/Cr pair
    chroma = extended(chroma, rows, columns)
    magnitude = np.abs(chroma - 128) + np.abs(chroma[:, columns ^ 1] - 128)
    coloured = magnitude >= config.chroma_threshold

    shape = (blocks, BLOCK_SIZE, BLOCK_COLUMNS, BLOCK_SIZE)
    edges = np.minimum(strong.reshape(shape).sum(axis=(1, 3)), 7).astype(np.uint8)
    colour = coloured.reshape(shape).any(axis=(1, 3))
    return edges, colour


# Period estimate

def vertical_limit(candidates):
    return min(candidates + 1, 15)


def horizontal_weight(spacing):
    return 16 // -(-16 // spacing)


def vertical_weight(spacing):
    return 16 // (15 // spacing)


def nearest_gap(peak_map, axis):
    index = np.arange(peak_map.shape[axis])
    index = index[None, :] if axis == 1 else index[:, None]
    index = np.broadcast_to(index, peak_map.shape)
    latest = np.maximum.accumulate(np.where(peak_map, index, -1), axis=axis)

    before = np.full(peak_map.shape, -1, np.int64)
    if axis == 1:
        before[:, 1:] = latest[:, :-1]
    else:
        before[1:] = latest[:-1]
    return np.where(peak_map & (before >= 0), index - before, 0)


def row_prefix(values):
    prefix = np.zeros((values.shape[0] + 1,) + values.shape[1:], np.int64)
    np.cumsum(values, axis=0, out=prefix[1:])
    return prefix


def best_spacing(counts, weights):
    scores = counts * weights[None, None, :]
    index = np.argmax(scores, axis=2)
    peak = np.take_along_axis(counts, index[:, :, None], axis=2)[:, :, 0]
    return (index + 2).astype(np.uint8), peak.astype(np.uint8)


def spacing_counts(peak_map, candidates=None):
    candidates = resolve_candidates(candidates)
    peak_map = np.asarray(peak_map, bool)
    height = peak_map.shape[0]
    blocks = block_rows(height)
    window_top = BLOCK_SIZE * np.arange(blocks) - 10

    # horizontal spacings, counted for the right-hand peak
    horizontal = nearest_gap(peak_map, axis=1)
    hcount = np.zeros((blocks, BLOCK_COLUMNS, candidates), np.int64)
    for spacing in range(2, candidates + 2):
        per_block = (horizontal == spacing).reshape(height, BLOCK_COLUMNS, BLOCK_SIZE).sum(axis=2)
        padded = np.pad(per_block, ((0, 0), (2, 1)))
        window_columns = sum(padded[:, i:i + BLOCK_COLUMNS] for i in range(4))
        prefix = row_prefix(window_columns)
        low = np.clip(window_top, 0, height)
        high = np.clip(window_top + 16, 0, height)
        hcount[:, :, spacing - 2] = prefix[high] - prefix[low]

    # vertical spacings, both peaks inside the window's rows
    vertical = nearest_gap(peak_map, axis=0)
    top_spacing = vertical_limit(candidates)
    vcount = np.zeros((blocks, BLOCK_COLUMNS, top_spacing - 1), np.int64)
    for spacing in range(2, top_spacing + 1):
        per_block = (vertical == spacing).reshape(height, BLOCK_COLUMNS, BLOCK_SIZE).sum(axis=2)
        padded = np.pad(per_block, ((0, 0), (2, 1)))
        window_columns = sum(padded[:, i:i + BLOCK_COLUMNS] for i in range(4))
        prefix = row_prefix(window_columns)
        low = np.clip(window_top + spacing, 0, height)
        high = np.clip(window_top + 16, 0, height)
        vcount[:, :, spacing - 2] = prefix[high] - prefix[low]

    return hcount, vcount


def estimates(peak_map, candidates=None):
    candidates = resolve_candidates(candidates)
    hcount, vcount = spacing_counts(peak_map, candidates)
    hweights = np.array([horizontal_weight(s) for s in range(2, candidates + 2)])
    vweights = np.array([vertical_weight(s) for s in range(2, vertical_limit(candidates) + 1)])
    hbest, hpeak = best_spacing(hcount, hweights)
    vbest, vpeak = best_spacing(vcount, vweights)
    return {"hbest": hbest, "hpeak": hpeak, "vbest": vbest, "vpeak": vpeak}


# Classification

def initial_labels(edges, colour, estimate, config):
    hbest = estimate["hbest"].astype(np.int64)
    vbest = estimate["vbest"].astype(np.int64)
    hpeak = estimate["hpeak"].astype(np.int64)
    vpeak = estimate["vpeak"].astype(np.int64)

    enable = np.array([bool(entry[0]) for entry in config.period_class])
    class_index = np.array([int(entry[1]) for entry in config.period_class])
    allowed = enable[hbest - 2]

    vertical_agrees = (vpeak >= config.ht_min_v) & (np.abs(vbest - hbest) <= 1)
    halftone = (hpeak >= config.ht_min_h) & allowed & ((hbest > 15) | vertical_agrees)
    text = np.asarray(edges) >= config.text_min_edges

    text_label = np.where(colour, TEXT, NEUTRAL_TEXT)
    labels = np.where(halftone, HALFTONE + class_index[hbest - 2],
                      np.where(text, text_label, CONTONE))
    return labels.astype(np.uint8)


# Label regularisation

def row_state(block_row, line, pass_index, height):
    if block_row < 0 or row_beyond_strip(block_row, height):
        return INVALID
    if line == 4 * block_row + 6 or (line == 4 * block_row + 7 and pass_index == 0):
        return INCOMING
    if line <= 4 * block_row + 12:
        return PENDING
    if line <= 4 * block_row + 16:
        return FROZEN
    return HISTORY


def step_column(labels, states, left):
    values = []
    previous = None
    for label, state, left_value in zip(labels, states, left):
        own = None
        if label >= HALFTONE and state in (PENDING, FROZEN, HISTORY):
            own = label
        elif state == PENDING and label == CONTONE and left_value is not None \
                and left_value >= HALFTONE:
            own = left_value

        is_open = state == PENDING and label == CONTONE
        if own is not None:
            value = own
        elif is_open and previous is not None and previous >= HALFTONE:
            value = previous
        else:
            value = None

        values.append(value)
        previous = value
    return values


def run_pass(slots, block_row_list, states, forward):
    order = list(zip(block_row_list, states))
    if not forward:
        order.reverse()
    rows = [slots[block_row % MAP_ROWS] for block_row, _ in order]
    row_states = [state for _, state in order]
    columns = range(BLOCK_COLUMNS) if forward else range(BLOCK_COLUMNS - 1, -1, -1)

    left = [None] * len(rows)
    for column in columns:
        labels = [row[column] for row in rows]
        values = step_column(labels, row_states, left)
        for row, label, state, value in zip(rows, labels, row_states, values):
            if state == PENDING and label == CONTONE and value is not None:
                row[column] = value
        left = values


def final_labels(initial, height):
    initial = np.asarray(initial)
    blocks = block_rows(height)
    if initial.shape != (blocks, BLOCK_COLUMNS):
        raise ValueError("initial labels must have shape [ceil(H/4), 256]")
    last_block_row = blocks - 1

    slots = [[STALE_LABEL] * BLOCK_COLUMNS for _ in range(MAP_ROWS)]
    result = np.zeros((blocks, BLOCK_COLUMNS), np.uint8)

    for line in range(4 * last_block_row + 13):
        newest = (line - 6) // 4
        block_row_list = list(range(newest - MAP_ROWS + 1, newest + 1))

        for pass_index in range(3):
            if line == 4 * newest + LOAD_LINE_OFFSET and pass_index == LOAD_PASS \
                    and 0 <= newest <= last_block_row:
                slots[newest % MAP_ROWS] = [int(label) for label in initial[newest]]

            states = [row_state(j, line, pass_index, height) for j in block_row_list]
            # passes without a pending row write nothing
            if PENDING in states:
                forward = (3 * line + pass_index) % 2 == 0
                run_pass(slots, block_row_list, states, forward)

        finished = line - 12
        if finished >= 0 and finished % 4 == 0:
            block_row = finished // 4
            result[block_row] = slots[block_row % MAP_ROWS]

    return result


# Filter

# distance class of each offset (abs(dy), abs(dx)) in the symmetric 5x5 kernel
DISTANCE_CLASS = ((0, 1, 3), (1, 2, 4), (3, 4, 5))

BINOMIAL = (1, 2, 1)


def filter_pixels(pixels, labels, config):
    pixels = np.asarray(pixels)
    if config.bypass:
        return pixels.astype(np.uint16).copy()

    luma, chroma = split_pixels(pixels)
    height = luma.shape[0]
    label = expand_blocks(np.asarray(labels).astype(np.int64), height)
    if np.any((label > NEUTRAL_TEXT) & (label < HALFTONE)) or np.any(label > 15):
        raise ValueError("label codes 3 to 7 and above 15 do not exist")

    columns = np.arange(LINE_PIXELS)
    padded = extended(luma, np.arange(-2, height + 2), np.arange(-2, LINE_PIXELS + 2))

    # halftone luma
    rings = np.zeros((6, height, LINE_PIXELS), np.int64)
    for dy, dx, sample in window_views(padded, 2, height, LINE_PIXELS):
        rings[DISTANCE_CLASS[abs(dy)][abs(dx)]] += sample
    kernels = np.array(config.kernels, np.int64)
    kernel_index = np.clip(label - HALFTONE, 0, 7)
    accumulator = np.zeros((height, LINE_PIXELS), np.int64)
    for distance in range(6):
        accumulator += kernels[kernel_index, distance] * rings[distance]
    halftone_luma = np.minimum(255, (accumulator + 128) >> 8)

    # halftone chroma
    # An out-of-range column falls back to the centre, not to the edge, to keep Cb and Cr apart.
    chroma_sum = np.zeros((height, LINE_PIXELS), np.int64)
    for dy in (-1, 0, 1):
        row_samples = extended(chroma, np.arange(height) + dy, columns)
        for dx in (-2, 0, 2):
            source = columns + dx
            source = np.where((source < 0) | (source >= LINE_PIXELS), columns, source)
            chroma_sum += BINOMIAL[dy + 1] * BINOMIAL[dx // 2 + 1] * row_samples[:, source]
    halftone_chroma = (chroma_sum + 8) >> 4

    # text luma, unsharp masking
    blur_sum = np.zeros((height, LINE_PIXELS), np.int64)
    inner = padded[1:-1, 1:-1]
    for dy, dx, sample in window_views(inner, 1, height, LINE_PIXELS):
        blur_sum += BINOMIAL[dy + 1] * BINOMIAL[dx + 1] * sample
    blur = (blur_sum + 8) >> 4
    difference = luma - blur
    text_luma = np.clip(luma + ((config.gain * difference) >> 4), 0, 255)

    # select by label
    is_halftone = label >= HALFTONE
    is_text = (label == TEXT) | (label == NEUTRAL_TEXT)
    out_luma = np.where(is_halftone, halftone_luma, np.where(is_text, text_luma, luma))
    out_chroma = np.where(is_halftone, halftone_chroma,
                          np.where(label == NEUTRAL_TEXT, 128, chroma))
    return (out_chroma << 8 | out_luma).astype(np.uint16)


def process_strip(pixels, config, candidates=None):
    candidates = resolve_candidates(candidates)
    if len(config.period_class) < candidates:
        raise ValueError("the period table has fewer entries than candidates")
    height = np.asarray(pixels).shape[0]

    peak_map = peaks(pixels)
    edges, colour = features(pixels, config)
    estimate = estimates(peak_map, candidates)
    initial = initial_labels(edges, colour, estimate, config)
    final = final_labels(initial, height)

    out_pixels = filter_pixels(pixels, final, config)
    out_classes = expand_blocks(final, height).astype(np.uint8)
    return out_pixels, out_classes


# Self-test images

def pack(luma, chroma=128):
    luma = np.asarray(luma, np.int64)
    chroma = np.broadcast_to(np.asarray(chroma, np.int64), luma.shape)
    return (chroma << 8 | luma).astype(np.uint16)


def dot_screen(height, period, row_offset, column_offset, depth=40):
    # Shallow dots keep the 3x3 gradient under the reset edge threshold, so blocks are not text.
    rows = np.arange(height)[:, None]
    columns = np.arange(LINE_PIXELS)[None, :]
    row_distance = (rows - row_offset + period // 2) % period - period // 2
    column_distance = (columns - column_offset + period // 2) % period - period // 2
    squared = row_distance ** 2 + column_distance ** 2
    return 255 - np.rint(depth * np.exp(-squared / 2.0)).astype(np.int64)


def screen_peaks(height, period, row_offset, column_offset):
    rows = np.arange(height)[:, None]
    columns = np.arange(LINE_PIXELS)[None, :]
    on_grid = ((rows - row_offset) % period == 0) & ((columns - column_offset) % period == 0)
    inside = (rows > 0) & (rows < height - 1) & (columns > 0) & (columns < LINE_PIXELS - 1)
    return on_grid & inside & (rows >= row_offset) & (columns >= column_offset)


def flat_dots(height, period, size, row_offset, column_offset):
    rows = np.arange(height)[:, None]
    columns = np.arange(LINE_PIXELS)[None, :]
    inside = ((rows - row_offset) % period < size) & ((columns - column_offset) % period < size)
    return np.where(inside, 0, 255)


# Self-test checks

def check_registers():
    config = Config()
    writes = dict(config.register_writes())
    assert [address for address, _ in config.register_writes()] == sorted(writes)
    assert writes[ADDRESS_MODE] == 0
    assert writes[ADDRESS_THRESHOLDS] == 0x0003_1830
    assert writes[ADDRESS_HALFTONE] == 0x0000_0102
    assert writes[ADDRESS_UNSHARP] == 0x0000_0010
    for kernel in range(8):
        assert writes[ADDRESS_KERNEL + 2 * kernel] == 0x0610_1824
        assert writes[ADDRESS_KERNEL + 2 * kernel + 1] == 0x0000_0104
    if config.candidates == 16:
        assert writes[ADDRESS_PERIOD_CLASS] == 0xBBAA_9988
        assert writes[ADDRESS_PERIOD_CLASS + 1] == 0xFFEE_DDCC
        assert ADDRESS_PERIOD_CLASS + 2 not in writes
    assert Config.from_registers(writes) == config

    custom = Config()
    custom.bypass = True
    custom.edge_threshold = 200
    custom.text_min_edges = 7
    custom.gain = 37
    custom.period_class[5] = (False, 3)
    custom.kernels[6] = (1, 2, 3, 4, 5, 6)
    assert Config.from_registers(dict(custom.register_writes())) == custom
    assert Config.from_registers({ADDRESS_KERNEL + 13: 0xFFFF_0709}).kernels[6] == \
        (36, 24, 16, 6, 9, 7)


def check_weights():
    horizontal_table = {2: 2, 3: 2, 4: 4, 5: 4, 6: 5, 7: 5}
    vertical_table = {2: 2, 3: 3, 4: 5, 5: 5, 6: 8, 7: 8}
    for spacing in range(2, 26):
        expected = horizontal_table.get(spacing, 8 if spacing <= 15 else 16)
        assert horizontal_weight(spacing) == expected, spacing
    for spacing in range(2, 16):
        assert vertical_weight(spacing) == vertical_table.get(spacing, 16), spacing
    assert vertical_limit(16) == 15 and vertical_limit(12) == 13 and vertical_limit(24) == 15


def check_tie_break():
    peak_map = np.zeros((16, LINE_PIXELS), bool)

    # block (2, 10): window rows 0 to 13, columns 32 to 47
    for column in (32, 36, 40):
        peak_map[5, column] = True
    peak_map[9, 30] = True
    peak_map[9, 38] = True
    peak_map[2, 44] = peak_map[6, 44] = True
    peak_map[3, 46] = peak_map[8, 46] = True

    counts = spacing_counts(peak_map, 16)[0][2, 10]
    assert counts[4 - 2] == 2 and counts[8 - 2] == 1 and counts.sum() == 3
    estimate = estimates(peak_map, 16)
    assert (estimate["hbest"][2, 10], estimate["hpeak"][2, 10]) == (4, 2)
    assert (estimate["vbest"][2, 10], estimate["vpeak"][2, 10]) == (4, 1)

    # a second spacing-8 pair breaks the tie the other way
    peak_map[11, 31] = peak_map[11, 39] = True
    estimate = estimates(peak_map, 16)
    assert (estimate["hbest"][2, 10], estimate["hpeak"][2, 10]) == (8, 2)

    # nothing in the window
    assert (estimate["hbest"][0, 200], estimate["hpeak"][0, 200]) == (2, 0)
    assert (estimate["vbest"][0, 200], estimate["vpeak"][0, 200]) == (2, 0)


def check_column_step():
    labels = [9, 0, 0, 1, 0]
    states = [HISTORY, PENDING, PENDING, PENDING, PENDING]
    left = [None, None, None, None, 12]
    assert step_column(labels, states, left) == [9, 9, 9, None, 12]

    # an incoming row stops the run, an open frozen row passes nothing
    assert step_column([9, 0, 0], [HISTORY, INCOMING, PENDING], [None] * 3) == [9, None, None]
    assert step_column([0, 0], [FROZEN, PENDING], [10, None]) == [None, None]
    assert step_column([11, 0], [PENDING, PENDING], [None, 13]) == [11, 13]


def check_pass_order():
    # Rows 0 and 1 share passes 34 to 38 (forward, backward, forward, backward, forward), and
    # the route from the seed to the right end of row 0 needs all five in that order.
    initial = np.zeros((2, BLOCK_COLUMNS), np.uint8)
    initial[0, 0:100] = TEXT
    initial[0, 151:200] = TEXT
    initial[1, 0] = 9
    initial[1, 101] = TEXT
    initial[1, 201:] = TEXT
    final = final_labels(initial, 8)

    expected = initial.copy()
    expected[0, 100:151] = 9
    expected[0, 200:] = 9
    expected[1, 1:101] = 9
    expected[1, 102:201] = 9
    assert np.array_equal(final, expected)


def check_contone():
    for height in (1, 3, 7, 64):
        rows = np.arange(height)[:, None]
        columns = np.arange(LINE_PIXELS)[None, :]
        luma = 40 + (3 * columns + 2 * rows) // 16
        chroma = np.where(columns % 2 == 0, 130, 126) + 0 * rows
        pixels = pack(luma, chroma)
        out_pixels, out_classes = process_strip(pixels, Config())
        assert out_pixels.shape == (height, LINE_PIXELS) and out_pixels.dtype == np.uint16
        assert out_classes.shape == (height, LINE_PIXELS) and out_classes.dtype == np.uint8
        assert np.array_equal(out_pixels, pixels), height
        assert not out_classes.any(), height


def check_stale_rows():
    height = 64
    initial = np.zeros((16, BLOCK_COLUMNS), np.uint8)
    initial[0:3] = 9
    initial[3:6] = NEUTRAL_TEXT
    final = final_labels(initial, height)
    assert np.array_equal(final, initial)


def check_text_band():
    height = 64
    luma = np.full((height, LINE_PIXELS), 255, np.int64)
    luma[0:8] = dot_screen(8, 4, 1, 2)
    stripes = np.where((np.arange(LINE_PIXELS) // 2) % 2 == 0, 0, 255)
    luma[12:23] = stripes
    pixels = pack(luma, 128)

    out_pixels, out_classes = process_strip(pixels, Config())
    labels = out_classes[::4, ::4]
    assert (labels[0:3] == HALFTONE + 1).all()
    assert (labels[3:6] == NEUTRAL_TEXT).all()
    assert (labels[6:] == CONTONE).all()
    assert ((out_pixels[12:24] >> 8) == 128).all()
    assert np.array_equal(out_pixels[24:], pixels[24:])


def check_screen(period, row_offset, column_offset, config, expected_rows):
    candidates = config.candidates
    height = 64
    pixels = pack(dot_screen(height, period, row_offset, column_offset))
    peak_map = peaks(pixels)
    assert np.array_equal(peak_map, screen_peaks(height, period, row_offset, column_offset))

    estimate = estimates(peak_map, candidates)
    found = estimate["hpeak"] > 0
    assert found.any() and (estimate["hbest"][found] == period).all()
    vertical = estimate["vpeak"] > 0
    if period <= 15:
        assert vertical.any() and (estimate["vbest"][vertical] == period).all()
    else:
        assert not vertical.any()

    out_pixels, out_classes = process_strip(pixels, config, candidates)
    labels = out_classes[::4, ::4]
    for block_row, expected in enumerate(expected_rows):
        assert (labels[block_row] == expected).all(), (period, block_row)

    bypass = Config.from_registers(dict(config.register_writes()), candidates)
    bypass.bypass = True
    bypass_pixels, bypass_classes = process_strip(pixels, bypass, candidates)
    assert np.array_equal(bypass_pixels, pixels)
    assert np.array_equal(bypass_classes, out_classes)
    return out_pixels


def check_screen_17():
    # A 16-column window holds one dot of a 17-pixel screen, so one peak must be enough.
    # The range reaches 17 only with 16 candidates or more, whatever the RTL is built with.
    config = Config(16)
    config.ht_min_h = 1
    class_code = HALFTONE + config.period_class[17 - 2][1]
    check_screen(17, 3, 8, config, [class_code] * 16)


def check_screen_15():
    # The rows see a vertical pair only where the window top falls on a dot row (block row 3).
    # Growth goes down without limit and up by one block row.
    config = Config(16)
    class_code = HALFTONE + config.period_class[15 - 2][1]
    check_screen(15, 2, 7, config, [CONTONE] * 2 + [class_code] * 14)


def check_screen_6():
    config = Config()
    class_code = HALFTONE + config.period_class[6 - 2][1]
    out_pixels = check_screen(6, 2, 3, config, [class_code] * 16)
    assert not np.array_equal(out_pixels & 0xFF, dot_screen(64, 6, 2, 3))


def check_flat_dots():
    # 75 lpi at 600 dpi, 4x4 dots of 0 on 255, with every dot whole inside the strip. Each dot
    # gives one peak, at its top-left pixel.
    height = 40
    pixels = pack(flat_dots(height, 8, 4, 2, 3))
    peak_map = peaks(pixels)
    rows = np.arange(height)[:, None]
    columns = np.arange(LINE_PIXELS)[None, :]
    corners = ((rows - 2) % 8 == 0) & (rows < height - 4) & ((columns - 3) % 8 == 0) & (columns < LINE_PIXELS - 4)
    assert np.array_equal(peak_map, corners)
    assert peak_map.sum() == 5 * 128

    estimate = estimates(peak_map)
    assert (estimate["hbest"][estimate["hpeak"] > 0] == 8).all()
    assert (estimate["vbest"][estimate["vpeak"] > 0] == 8).all()
    full = estimate["hpeak"][3:, 2:254], estimate["vpeak"][3:, 2:254]
    assert (full[0] > 0).all() and (full[1] > 0).all()

    config = Config()
    _, out_classes = process_strip(pixels, config)
    labels = out_classes[::4, ::4]
    assert (labels[2:, 1:255] == HALFTONE + config.period_class[8 - 2][1]).all()

    # Dots cut by the last row and by column 1023 have their top-left pixel on the border and
    # pass the comparison through replicated neighbours. The border rule alone removes them.
    pixels = pack(flat_dots(height, 8, 4, 7, 7))
    peak_map = peaks(pixels)
    corners = ((rows - 7) % 8 == 0) & ((columns - 7) % 8 == 0)
    inside = (rows < height - 1) & (columns < LINE_PIXELS - 1)
    assert np.array_equal(peak_map, corners & inside)
    assert (corners & ~inside).sum() == 128 + 4


def check_commit():
    registers = RegisterFile()
    reset = Config()
    first = Config()
    first.kernels = [(40 + k, 24, 16, 8, 3, 1) for k in range(8)]
    second = Config()
    second.kernels = [(100 - k, 28, 12, 3, 1, 0) for k in range(8)]
    first_words = first.register_writes()[-16:]
    second_words = second.register_writes()[-16:]

    for address, value in first_words:
        registers.write(address, value)
    registers.write(ADDRESS_COMMIT, 1)
    assert registers.read(ADDRESS_COMMIT) == 1
    assert registers.read(ADDRESS_STATUS) == STATUS_COMMIT_PENDING

    # half a set written after the commit cancels it
    for address, value in second_words[:8]:
        registers.write(address, value)
    assert registers.read(ADDRESS_COMMIT) == 0 and registers.read(ADDRESS_STATUS) == 0
    assert registers.read(ADDRESS_KERNEL) == second_words[0][1]
    assert registers.strip_start() == reset

    # writes outside the configuration leave a commit pending, and commits merge
    for address, value in second_words[8:]:
        registers.write(address, value)
    registers.write(ADDRESS_COMMIT, 1)
    for address, value in ((0x01, 1), (0x03, 0x3F), (ADDRESS_COMMIT, 0), (ADDRESS_COMMIT, 1), (0x0F, 0xFFFF_FFFF)):
        registers.write(address, value)
    assert registers.read(ADDRESS_COMMIT) == 1
    assert registers.strip_start() == second
    assert registers.read(ADDRESS_COMMIT) == 0
    assert registers.strip_start() == second

    # PERIOD_CLASS word 2 cancels even when it holds no entry
    registers.write(ADDRESS_COMMIT, 1)
    registers.write(ADDRESS_PERIOD_CLASS + 2, 0)
    assert registers.read(ADDRESS_COMMIT) == 0

    # an access in the cycle of a load comes after it
    registers.write(ADDRESS_COMMIT, 1)
    assert registers.strip_start() == second
    registers.write(ADDRESS_MODE, 1)
    assert registers.read(ADDRESS_COMMIT) == 0 and not registers.strip_start().bypass
    registers.write(ADDRESS_COMMIT, 1)
    assert registers.strip_start().bypass


def check_filter_flat():
    pixels = pack(np.full((9, LINE_PIXELS), 77), np.where(np.arange(LINE_PIXELS) % 2, 90, 200))
    config = Config()
    for code in (CONTONE, TEXT, HALFTONE, HALFTONE + 7):
        labels = np.full((3, BLOCK_COLUMNS), code, np.uint8)
        assert np.array_equal(filter_pixels(pixels, labels, config), pixels), code
    labels = np.full((3, BLOCK_COLUMNS), NEUTRAL_TEXT, np.uint8)
    assert ((filter_pixels(pixels, labels, config) >> 8) == 128).all()

    # single bright pixel through kernel 0
    luma = np.zeros((9, LINE_PIXELS), np.int64)
    luma[4, 100] = 255
    pixels = pack(luma)
    labels = np.full((3, BLOCK_COLUMNS), HALFTONE, np.uint8)
    out = filter_pixels(pixels, labels, config) & 0xFF
    assert out[4, 100] == (36 * 255 + 128) >> 8 and out[4, 102] == (6 * 255 + 128) >> 8

    # unsharp masking, with a negative difference rounded down
    luma = np.full((9, LINE_PIXELS), 100, np.int64)
    luma[4, 100] = 180
    pixels = pack(luma)
    labels = np.full((3, BLOCK_COLUMNS), TEXT, np.uint8)
    out = filter_pixels(pixels, labels, config) & 0xFF
    assert (out[4, 100], out[4, 101], out[5, 101]) == (240, 90, 95)
    config.gain = 8
    out = filter_pixels(pixels, labels, config) & 0xFF
    assert (out[4, 100], out[4, 101], out[5, 101]) == (210, 95, 97)


SELF_TESTS = (
    check_registers,
    check_commit,
    check_weights,
    check_tie_break,
    check_column_step,
    check_pass_order,
    check_filter_flat,
    check_contone,
    check_stale_rows,
    check_text_band,
    check_screen_17,
    check_screen_15,
    check_screen_6,
    check_flat_dots,
)


def run_self_tests():
    failures = 0
    for check in SELF_TESTS:
        start = time.monotonic()
        try:
            check()
            outcome = "pass"
        except AssertionError as error:
            failures += 1
            outcome = f"FAIL {error}".rstrip()
        print(f"{check.__name__:<20} {outcome}  ({time.monotonic() - start:.2f} s)")
    print(f"{len(SELF_TESTS) - failures} of {len(SELF_TESTS)} checks passed, N = {CANDIDATES}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_help()
        return 2
    return 0 if run_self_tests() else 1


if __name__ == "__main__":
    sys.exit(main())
