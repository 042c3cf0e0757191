# gundi-ecp reference model

from dataclasses import dataclass, field

import numpy as np

ROWS = 128
COLUMNS = 128
STRIPES = 4
STRIPE_COLUMNS = 32
PIXEL_MAX = 4095
MAP_WORDS = 512
TABLE_WORDS = 256
HALO = 2

WINDOW_SHIFT = 14
CTRL = 0x0000
THRESHOLD = 0x0004
OFFSET_MAP = 0x1000
GAIN_MAP = 0x2000
TABLE = 0x3000
TABLE_END = 0x3800

ALL_RULES = frozenset({"shoulder", "touch", "tie"})

NEIGHBOURS = tuple((dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1) if (dr, dc) != (0, 0))
TOUCH_OFFSETS = ((-1, -1), (-1, 0), (-1, 1), (0, -1))
BRIDGE_OFFSETS = tuple(
    (dr, dc)
    for dr in (-2, -1, 0)
    for dc in range(-2, 3)
    if max(abs(dr), abs(dc)) == 2 and (dr < 0 or dc < 0)
)


@dataclass
class StripeConfig:
    correct_en: int = 0
    table_en: int = 0
    threshold: int = 0xFFF
    offset_map: list = field(default_factory=lambda: [None] * MAP_WORDS)
    gain_map: list = field(default_factory=lambda: [None] * MAP_WORDS)
    table: list = field(default_factory=lambda: [None] * TABLE_WORDS)
    staging: int = None


@dataclass(frozen=True)
class Centroid:
    charge_sum: int
    ux: int
    uy: int
    corr_x: int
    corr_y: int
    x: int
    y: int
    charge: int


@dataclass(frozen=True)
class Event:
    row: int
    column: int
    x: int
    y: int
    charge: int

    @property
    def stripe(self):
        return self.column // STRIPE_COLUMNS

    @property
    def local_column(self):
        return self.column % STRIPE_COLUMNS


# Configuration writes

def apply_writes(writes):
    stripes = [StripeConfig() for _ in range(STRIPES)]
    for address, data in writes:
        write_register(stripes, address, data)
    return stripes


def write_register(stripes, address, data):
    window = (address >> WINDOW_SHIFT) & 7
    offset = address & 0x3FFC

    # ignore the top window and unmapped windows, nothing in them reaches the events
    if window >= STRIPES:
        return
    stripe = stripes[window]

    if offset == CTRL:
        stripe.correct_en = data & 1
        stripe.table_en = (data >> 1) & 1
    elif offset == THRESHOLD:
        stripe.threshold = data & 0xFFF
    elif OFFSET_MAP <= offset < TABLE_END:
        write_memory_half(stripe, offset, data)


def write_memory_half(stripe, offset, data):
    memory = {1: stripe.offset_map, 2: stripe.gain_map, 3: stripe.table}[offset >> 12]
    word = (offset & 0xFFF) >> 3

    # store a low half, commit the word with its high half
    if offset & 4 == 0:
        stripe.staging = data & 0xFFFFFFFF
        return
    if stripe.staging is None:
        raise ValueError(f"high half at 0x{offset:04x} written before any low half")
    memory[word] = ((data & 0xFFFFFFFF) << 32) | stripe.staging


def memory_writes(stripe, base, words):
    writes = []
    for index, word in enumerate(words):
        address = (stripe << WINDOW_SHIFT) + base + 8 * index
        writes.append((address, word & 0xFFFFFFFF))
        writes.append((address + 4, word >> 32))
    return writes


def register_write(stripe, offset, data):
    return ((stripe << WINDOW_SHIFT) + offset, data)


# Correction

def map_entries(words):
    entries = np.zeros((ROWS, STRIPE_COLUMNS), dtype=np.int64)
    for row in range(ROWS):
        for column in range(STRIPE_COLUMNS):
            word = words[row * 4 + column // 8]
            if word is None:
                raise ValueError(f"map word {row * 4 + column // 8} used but never written")
            entries[row, column] = (word >> (8 * (column % 8))) & 0xFF
    return entries


def correct_values(raw, offset, gain):
    difference = raw - offset
    scaled = np.minimum(PIXEL_MAX, (difference * gain + 64) >> 7)
    return np.where(difference < 0, 0, scaled)


def correct_frame(raw, stripes):
    values = np.array(raw, dtype=np.int64)
    for index, stripe in enumerate(stripes):
        if not stripe.correct_en:
            continue
        columns = slice(index * STRIPE_COLUMNS, (index + 1) * STRIPE_COLUMNS)
        offset = map_entries(stripe.offset_map)
        gain = map_entries(stripe.gain_map)
        values[:, columns] = correct_values(values[:, columns], offset, gain)
    return values


# Peak rules

def shifted(array, dr, dc):
    rows, columns = array.shape
    result = np.zeros_like(array)
    result[max(0, -dr):rows - max(0, dr), max(0, -dc):columns - max(0, dc)] = \
        array[max(0, dr):rows - max(0, -dr), max(0, dc):columns - max(0, -dc)]
    return result


def column_thresholds(stripes):
    return np.repeat([stripe.threshold for stripe in stripes], STRIPE_COLUMNS)


def maxima(values, thresholds):
    result = values > thresholds
    for dr, dc in NEIGHBOURS:
        result &= values >= shifted(values, dr, dc)
    return result


def shoulders(values, maximum):
    flat_side = np.zeros_like(maximum)
    for dr, dc in NEIGHBOURS:
        flat_side |= (shifted(values, dr, dc) == values) & ~shifted(maximum, dr, dc)
    return maximum & flat_side


def candidates(values, thresholds, rules=ALL_RULES):
    maximum = maxima(values, thresholds)
    if "shoulder" not in rules:
        return maximum
    return maximum & ~shoulders(values, maximum)


def touched(candidate):
    result = np.zeros_like(candidate)
    for dr, dc in TOUCH_OFFSETS:
        result |= shifted(candidate, dr, dc)
    return candidate & result


def common_neighbours(dr, dc):
    return [(xr, xc) for xr, xc in NEIGHBOURS if max(abs(xr - dr), abs(xc - dc)) == 1]


def bridged(values, candidate):
    result = np.zeros_like(candidate)
    for dr, dc in BRIDGE_OFFSETS:
        twin = shifted(candidate, dr, dc) & (shifted(values, dr, dc) == values)
        link = np.zeros_like(candidate)
        for xr, xc in common_neighbours(dr, dc):
            link |= shifted(values, xr, xc) == values
        result |= twin & link
    return candidate & result


def kept(values, candidate, rules=ALL_RULES):
    dropped = np.zeros_like(candidate)
    if "touch" in rules:
        dropped |= touched(candidate)
    if "tie" in rules:
        dropped |= bridged(values, candidate)
    return candidate & ~dropped


def positions(mask):
    return [(int(row), int(column)) for row, column in np.argwhere(mask)]


# Stripe view

def stripe_window(array, stripe):
    first = stripe * STRIPE_COLUMNS - HALO
    window = np.zeros((array.shape[0], STRIPE_COLUMNS + 2 * HALO), dtype=array.dtype)
    for index in range(window.shape[1]):
        if 0 <= first + index < array.shape[1]:
            window[:, index] = array[:, first + index]
    return window


def stripe_candidates(values, threshold, stripe, rules=ALL_RULES):
    # Halo columns are judged against this stripe's own threshold, so the split matches
    # the chip-wide rule only while all four stripes hold the same threshold.
    window = stripe_window(values, stripe)
    return candidates(window, threshold, rules)[:, HALO:HALO + STRIPE_COLUMNS]


def stripe_kept(values, local_candidates, stripe, rules=ALL_RULES):
    chip_candidates = np.hstack(local_candidates)
    window_candidates = stripe_window(chip_candidates, stripe)
    window_values = stripe_window(values, stripe)
    return kept(window_values, window_candidates, rules)[:, HALO:HALO + STRIPE_COLUMNS]


def split_kept(values, stripes, rules=ALL_RULES):
    local = [stripe_candidates(values, stripes[k].threshold, k, rules) for k in range(STRIPES)]
    return np.hstack([stripe_kept(values, local, k, rules) for k in range(STRIPES)])


# Centroid

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def window_values(values, row, column):
    window = []
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            r, c = row + dy, column + dx
            inside = 0 <= r < values.shape[0] and 0 <= c < values.shape[1]
            window.append(int(values[r, c]) if inside else 0)
    return window


def table_correction(ux, uy, table):
    word = table[(uy >> 4) * 16 + (ux >> 4)]
    if word is None:
        raise ValueError(f"table word {(uy >> 4) * 16 + (ux >> 4)} used but never written")
    dx00, dy00, dx10, dy10, dx01, dy01, dx11, dy11 = [signed8(word >> (8 * i)) for i in range(8)]
    fx, fy = ux & 15, uy & 15
    weights = ((16 - fx) * (16 - fy), fx * (16 - fy), (16 - fx) * fy, fx * fy)
    sum_x = weights[0] * dx00 + weights[1] * dx10 + weights[2] * dx01 + weights[3] * dx11
    sum_y = weights[0] * dy00 + weights[1] * dy10 + weights[2] * dy01 + weights[3] * dy11
    return (sum_x + 128) >> 8, (sum_y + 128) >> 8


def centroid(window, table_en=0, table=None):
    # sum charge and first moments
    charge_sum = sum(window)
    sum_x = sum(window[3 * i + 2] - window[3 * i] for i in range(3))
    sum_y = sum(window[6:9]) - sum(window[0:3])

    # divide into unsigned quotients
    ux = 128 * (sum_x + charge_sum) // charge_sum
    uy = 128 * (sum_y + charge_sum) // charge_sum

    # correct, round to 1/16 pixel and clamp
    corr_x, corr_y = table_correction(ux, uy, table) if table_en else (0, 0)
    x = clamp((ux - 128 + corr_x + 4) >> 3, -16, 15)
    y = clamp((uy - 128 + corr_y + 4) >> 3, -16, 15)
    charge = min(255, (charge_sum + 63) >> 6)
    return Centroid(charge_sum, ux, uy, corr_x, corr_y, x, y, charge)


# Frames

def analyse_frame(raw, stripes, rules=ALL_RULES):
    values = correct_frame(raw, stripes)
    candidate = candidates(values, column_thresholds(stripes), rules)
    keep = kept(values, candidate, rules)
    return values, candidate, keep


def frame_candidates(raw, stripes, rules=ALL_RULES):
    return positions(analyse_frame(raw, stripes, rules)[1])


def frame_kept(raw, stripes, rules=ALL_RULES):
    return positions(analyse_frame(raw, stripes, rules)[2])


def frame_events(raw, stripes, rules=ALL_RULES):
    values, _, keep = analyse_frame(raw, stripes, rules)
    events = []
    for row, column in positions(keep):
        stripe = stripes[column // STRIPE_COLUMNS]
        result = centroid(window_values(values, row, column), stripe.table_en, stripe.table)
        events.append(Event(row, column, result.x, result.y, result.charge))
    return events


# Words and beats

def output_word(event):
    return (event.row << 25) | (event.column << 18) | ((event.x & 31) << 13) | ((event.y & 31) << 8) | event.charge


def stripe_word(event, frame):
    return ((frame & 3) << 30) | (event.row << 23) | (event.local_column << 18) \
        | ((event.x & 31) << 13) | ((event.y & 31) << 8) | event.charge


def marker_word(frame):
    return (frame & 0xFFFFFF) << 8


def stripe_words(events, frame):
    words = [[] for _ in range(STRIPES)]
    for event in events:
        words[event.stripe].append(stripe_word(event, frame))
    return words


def frame_beats(events, frame):
    if not events:
        return [(1, marker_word(frame))]
    return [(int(index == len(events) - 1), output_word(event)) for index, event in enumerate(events)]


def run(raw_frames, writes, rules=ALL_RULES):
    stripes = apply_writes(writes)
    return [frame_beats(frame_events(raw, stripes, rules), frame) for frame, raw in enumerate(raw_frames)]
