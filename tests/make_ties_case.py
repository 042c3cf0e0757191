#!/usr/bin/env python3
# Ties case generator

import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ecp_model as model  # noqa: E402
import make_cases as cases  # noqa: E402

THRESHOLD = 50
DIRECTIONS = {"E": (0, 1), "SE": (1, 1), "S": (1, 0), "SW": (1, -1),
              "W": (0, -1), "NW": (-1, -1), "N": (-1, 0), "NE": (-1, 1)}
NEIGHBOURS = tuple(DIRECTIONS.values())

# Local columns that the tested pixel is put in: both pixels of a beat, the first and last beats of a row
# (halo columns in the window) and beats inside the row.
PIXEL_COLUMNS = (0, 1, 12, 13, 30, 31)

# Columns of the pixel between the two rows of a tie bridge, for bridges two rows long
LINK_COLUMNS = (12, 13)

# Peak values with bit 11 set and clear, and even and odd ones, so that every bit of a compare is seen both ways
VALUES = (2730, 1365, 2040, 2055, 963, 3132, 241, 3854, 2458, 1637, 4000, 618)
EVEN_VALUES = tuple(value for value in VALUES if value % 2 == 0)
ODD_VALUES = tuple(value for value in VALUES if value % 2 == 1)


@dataclass(frozen=True)
class Shape:
    name: str
    pixels: tuple
    anchor: tuple

    @property
    def height(self):
        return 1 + max(row for row, _, _ in self.pixels)

    @property
    def width(self):
        return 1 + max(column for _, column, _ in self.pixels)


def near(a, b):
    return max(abs(a[0] - b[0]), abs(a[1] - b[1])) <= 1


# Keep the tested pixel at a known place, the anchor, counted from the top-left corner of the shape.
def pattern(name, cells, anchor):
    top = min(row for row, _ in cells)
    left = min(column for _, column in cells)
    pixels = tuple((row - top, column - left, value) for (row, column), value in cells.items())
    return Shape(name, pixels, (anchor[0] - top, anchor[1] - left))


# Shoulder: the pixel is a maximum with one equal neighbour that is not, because a higher pixel lies beyond.
def shoulder(direction, value):
    dy, dx = DIRECTIONS[direction]
    cells = {(0, 0): value, (dy, dx): value, (2 * dy, 2 * dx): value + 5}
    return pattern(f"shoulder {direction} at {value}", cells, (0, 0))


# Near tie: one neighbour is higher by one, and is a shoulder itself, so no maximum touches the pixel.
def near_tie(direction, value):
    dy, dx = DIRECTIONS[direction]
    cells = {(0, 0): value, (dy, dx): value + 1, (2 * dy, 2 * dx): value + 1, (3 * dy, 3 * dx): value + 7}
    return pattern(f"near tie {direction} at {value}", cells, (0, 0))


def rule_check(cells):
    size = 12
    grid = np.zeros((size, size), dtype=np.int64)
    for (row, column), value in cells.items():
        grid[row + 5, column + 5] = value
    thresholds = np.full(size, THRESHOLD)
    candidate = model.candidates(grid, thresholds)
    kept = model.kept(grid, candidate)
    untied = model.kept(grid, candidate, frozenset({"shoulder", "touch"}))
    return candidate[5:, 5:], kept[5:, 5:], untied[5:, 5:]


# Tie bridge: the pixel at (0, 0) and an earlier candidate A two pixels away share one equal pixel X between
# them, and only the tie rule drops the pixel. Where X would touch it as a candidate, X is made a shoulder.
def bridge(twin, middle, value):
    base = {twin: value, middle: value, (0, 0): value}
    options = [{}]
    for dy, dx in NEIGHBOURS:
        side = (middle[0] + dy, middle[1] + dx)
        if side in base or near(side, twin) or near(side, (0, 0)):
            continue
        for hy, hx in NEIGHBOURS:
            higher = (side[0] + hy, side[1] + hx)
            if higher in base or near(higher, middle) or near(higher, twin) or near(higher, (0, 0)):
                continue
            options.append({side: value, higher: value + 5})
    for extra in options:
        cells = dict(base)
        cells.update(extra)
        shifted = {(row + 3, column + 3): level for (row, column), level in cells.items()}
        candidate, kept, untied = rule_check(shifted)
        if candidate[twin[0] + 3, twin[1] + 3] and candidate[3, 3] and not kept[3, 3] and untied[3, 3]:
            return pattern(f"bridge from {twin} through {middle} at {value}", cells, (0, 0))
    return None


def bridge_shapes():
    shapes = []
    for twin in model.BRIDGE_OFFSETS:
        for middle in model.common_neighbours(*twin):
            if bridge(twin, middle, 1000) is not None:
                shapes.append((twin, middle))
    return shapes


# Shoulder across a stripe edge, where both stripes judge the maximum of the edge columns. The pixel left of
# the edge is a shoulder because its equal neighbour right of the edge lies under a pixel higher by one.
def edge_shoulder(value, stripe):
    edge = 32 * stripe + 31
    cells = {(2, edge): value, (1, edge + 1): value, (0, edge + 1): value + 1}
    return pattern(f"edge shoulder {edge}|{edge + 1} at {value}", cells, (2, edge))


# Shoulder right of a stripe edge, whose equal neighbour left of the edge lies above a pixel higher by one. The
# east stripe judges that neighbour from its halo, and the higher pixel is odd so that the low bit of that
# compare decides the shoulder.
def east_edge_shoulder(value, stripe):
    edge = 32 * stripe + 31
    cells = {(0, edge + 1): value, (1, edge): value, (2, edge): value + 1}
    return pattern(f"east edge shoulder {edge}|{edge + 1} at {value}", cells, (0, edge + 1))


class Packer:
    def __init__(self, reserved):
        self.frames = []
        self.reserved = reserved

    def new_frame(self):
        occupied = np.zeros((model.ROWS, model.COLUMNS), dtype=bool)
        for top, left, height, width in self.reserved:
            occupied[top:top + height, left:left + width] = True
        self.frames.append((cases.blank_frame(), occupied))

    # Put a shape at the first free place, in a new frame if none is free, or nowhere if spare.
    def place(self, shape, lefts, tops=None, spare=False):
        if tops is None:
            tops = range(3, model.ROWS - 2 - shape.height)
        lefts = [left for left in lefts if left >= 0 and left + shape.width <= model.COLUMNS]
        if not lefts or not tops:
            return False
        index = 0
        while True:
            if index == len(self.frames):
                if spare:
                    return False
                self.new_frame()
            frame, occupied = self.frames[index]
            for top in tops:
                for left in lefts:
                    if cases.fits(occupied, top, left, shape.height, shape.width):
                        occupied[top:top + shape.height, left:left + shape.width] = True
                        for row, column, value in shape.pixels:
                            frame[top + row, left + column] = value
                        return True
            index += 1


# Place a shape with its tested pixel in one local column of stripe 0, and copies in the other stripes where
# there is room.
def place_everywhere(packer, shape, column, tops=None):
    copies = int(packer.place(shape, [column - shape.anchor[1]], tops))
    for stripe in range(1, model.STRIPES):
        copies += packer.place(shape, [32 * stripe + column - shape.anchor[1]], tops, spare=True)
    return copies


# The pixel between the rows of a bridge two rows long sits in a row r with r mod 4 < 3, which the bench
# follows with idle cycles while the links of row r stand in the chain.
def link_tops(shape, middle):
    tops = []
    for top in range(3, model.ROWS - 2 - shape.height):
        if (top + shape.anchor[0] + middle[0]) % 4 < 3:
            tops.append(top)
    return tops


def build_frames():
    # keep the corner of every stripe clear for the first-row peaks
    packer = Packer([(0, 32 * stripe, 5, 6) for stripe in range(model.STRIPES)])

    # shoulders and near ties in eight directions
    count = 0
    for direction in DIRECTIONS:
        for index, column in enumerate(PIXEL_COLUMNS):
            for values in (EVEN_VALUES, ODD_VALUES):
                count += place_everywhere(packer, shoulder(direction, values[(index + len(direction)) % len(values)]),
                                          column)
            count += place_everywhere(packer, near_tie(direction, EVEN_VALUES[index % len(EVEN_VALUES)]), column)
    print(f"ties: {count} shoulder and near-tie placements in {len(packer.frames)} frames", flush=True)

    # tie bridges of every shape
    shapes = bridge_shapes()
    for number, (twin, middle) in enumerate(shapes):
        for index, column in enumerate(PIXEL_COLUMNS):
            count += place_everywhere(packer, bridge(twin, middle, VALUES[(number + index) % len(VALUES)]), column)
        if twin[0] != -2:
            continue
        for column in LINK_COLUMNS:
            for repeat in range(3):
                shape = bridge(twin, middle, VALUES[(number + repeat + 5) % len(VALUES)])
                count += place_everywhere(packer, shape, column - middle[1], link_tops(shape, middle))
    print(f"ties: {len(shapes)} bridge shapes, {count} placements in {len(packer.frames)} frames", flush=True)

    # shoulders across each stripe edge
    for value in VALUES[:6]:
        for stripe in range(model.STRIPES - 1):
            shape = edge_shoulder(value, stripe)
            packer.place(shape, [32 * stripe + 31])
            count += 1
    for value in EVEN_VALUES[:3]:
        for stripe in range(model.STRIPES - 1):
            packer.place(east_edge_shoulder(value, stripe), [32 * stripe + 31])
            count += 1

    # a lone peak in the first row of each stripe
    frames = [frame for frame, _ in packer.frames]
    for number, frame in enumerate(frames):
        for stripe in range(model.STRIPES):
            frame[0, 32 * stripe + 1 + (number + stripe) % 2] = VALUES[(number + stripe) % len(VALUES)]
    print(f"ties: {count} placements in {len(frames)} frames", flush=True)
    return frames


def main():
    parser = argparse.ArgumentParser(description="Write the ties case of the gundi-ecp testbench.")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    cases.HEADER = "// generated by tests/make_ties_case.py"
    case = cases.Case("ties", build_frames(), cases.threshold_writes(THRESHOLD))
    cases.check_pixels(case)

    # check that four stripes with their halo keep what the chip keeps
    config = model.apply_writes(case.writes)
    for index, raw in enumerate(case.frames):
        values, _, keep = model.analyse_frame(raw, config)
        if not np.array_equal(keep, model.split_kept(values, config)):
            raise ValueError(f"ties frame {index}: the stripe split keeps other pixels than the chip")
    print(f"ties: the stripe split agrees with the chip in all {len(case.frames)} frames", flush=True)

    # write the five files
    beats, size = cases.write_case(case, arguments.out)
    per_frame = " ".join(str(len(frame)) for frame in beats)
    print(f"case ties: beats per frame {per_frame}, {size} bytes under {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
