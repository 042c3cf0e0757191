#!/usr/bin/env python3
# Reference model self-check

import argparse
import pathlib
import sys

import numpy as np

import ecp_model as model
import make_cases as cases


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"pass  {name}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL  {name}  {detail}", flush=True)


def chip_config(threshold):
    return model.apply_writes(cases.threshold_writes(threshold))


def frame_with(pattern, top, left):
    frame = cases.blank_frame()
    cases.draw(frame, pattern, top, left)
    return frame


def events_in(events, top, left, height, width):
    return [event for event in events
            if top <= event.row < top + height and left <= event.column < left + width]


# Arithmetic by hand

def check_arithmetic(tally):
    raw = np.array([100, 10, 4095, 1000, 20])
    offset = np.array([20, 20, 0, 0, 20])
    gain = np.array([128, 128, 255, 64, 0])
    corrected = list(model.correct_values(raw, offset, gain))
    tally.expect("correction 100-20 gain 1.0, 10-20, clamp at 4095, gain 0.5, gain 0",
                 corrected == [80, 0, 4095, 500, 0], corrected)

    single = model.centroid([0, 0, 0, 0, 640, 0, 0, 0, 0])
    tally.expect("centroid of a lone pixel is centred, charge 10",
                 (single.ux, single.uy, single.x, single.y, single.charge) == (128, 128, 0, 0, 10), single)

    pair = model.centroid([0, 0, 0, 0, 1000, 1000, 0, 0, 0])
    tally.expect("centroid of an east pair is x = 8/16", (pair.ux, pair.x, pair.y) == (192, 8, 0), pair)

    tie = model.centroid([0, 0, 0, 0, 1000, 1000, 0, 0, 999])
    tally.expect("tie 1000, 1000 with 999 below the twin gives ux 213, x 11, y 5",
                 (tie.ux, tie.uy, tie.x, tie.y) == (213, 170, 11, 5), tie)

    bright = model.centroid([4095] * 9)
    tally.expect("charge clamps at 255", bright.charge == 255, bright)

    flat_table = [0x0010_0010_0010_0010] * model.TABLE_WORDS
    shifted = model.centroid([0, 0, 0, 0, 640, 0, 0, 0, 0], 1, flat_table)
    tally.expect("table dx 16/128 moves a lone pixel to x = 2", (shifted.corr_x, shifted.x) == (16, 2), shifted)

    table = [0] * model.TABLE_WORDS
    table[(128 >> 4) * 16 + (192 >> 4)] = 0x00_7F_00_7F_00_7F_00_7F
    east = model.centroid([0, 0, 0, 0, 1000, 1000, 0, 0, 0], 1, table)
    tally.expect("table dx 127/128 on an east pair clamps x at 15", (east.corr_x, east.x) == (127, 15), east)

    table[(128 >> 4) * 16 + (64 >> 4)] = 0x80_80_80_80_80_80_80_80
    west = model.centroid([0, 0, 0, 1000, 1000, 0, 0, 0, 0], 1, table)
    tally.expect("table -128/128 on a west pair clamps x at -16, y reaches -16",
                 (west.ux, west.corr_x, west.x, west.y) == (64, -128, -16, -16), west)

    bilinear = model.table_correction(8, 0, [0x00_00_00_00_00_40_00_00] + [0] * 255)
    tally.expect("bilinear weight of corner x+1 at fx = 8 is one half", bilinear == (32, 0), bilinear)

    event = model.Event(5, 40, -1, 2, 3)
    word = (5 << 25) | (40 << 18) | (31 << 13) | (2 << 8) | 3
    tally.expect("output word packing", model.output_word(event) == word, hex(model.output_word(event)))
    stripe_word = (2 << 30) | (5 << 23) | (8 << 18) | (31 << 13) | (2 << 8) | 3
    tally.expect("stripe word packing with frame tag 6 & 3",
                 model.stripe_word(event, 6) == stripe_word, hex(model.stripe_word(event, 6)))
    tally.expect("marker beat of frame 1", model.frame_beats([], 1) == [(1, 0x100)])

    writes = [(0x4000 + 0x1008, 0x11223344), (0x4000 + 0x100C, 0x55667788), (0x4000, 3), (0x4004, 0x1234)]
    stripes = model.apply_writes(writes)
    tally.expect("map word 1 of stripe 1 from low and high half",
                 stripes[1].offset_map[1] == 0x5566778811223344, hex(stripes[1].offset_map[1] or 0))
    tally.expect("CTRL and THRESHOLD of stripe 1",
                 (stripes[1].correct_en, stripes[1].table_en, stripes[1].threshold) == (1, 1, 0x234))


# Plateau and tie at fixed positions

def check_fixed_positions(tally, rules):
    v = cases.edge_patterns()[0]
    for label, left in (("inside stripe 0", 5), ("across chip columns 31 to 33", 31)):
        events = model.frame_events(frame_with(v, 10, left), chip_config(100), rules)
        found = [(event.row, event.column) for event in events]
        tally.expect(f"V plateau {label} gives one event at (10,{left})", found == [(10, left)], found)

    tie = next(pattern for pattern in cases.edge_patterns() if pattern.name == "tie with lower neighbour")
    events = model.frame_events(frame_with(tie, 10, 5), chip_config(100), rules)
    found = [(event.row, event.column, event.x) for event in events]
    tally.expect("tie 1000, 1000 with 999 below the twin gives (10,5) with x 11", found == [(10, 5, 11)], found)


# Patterns where the edges case places them

def check_placement(tally, placement, rules):
    config = chip_config(cases.EDGE_THRESHOLD)
    events = model.frame_events(frame_with(placement.pattern, placement.top, placement.left), config, rules)
    found = [(event.row, event.column) for event in events]
    expected = placement.events()
    ok = found == expected
    detail = f"found {found}, expected {expected}"

    # check the pull toward the tied twin
    if ok and placement.pattern.toward:
        dy, dx = placement.pattern.toward
        event = events[0]
        ok = (dx == 0 or cases.sign(event.x) == dx) and (dy == 0 or cases.sign(event.y) == dy)
        detail = f"offset ({event.x}, {event.y}) not toward ({dy}, {dx})"

    count = f"{len(expected)} event" + ("s" if len(expected) > 1 else "")
    name = f"{placement.label} at ({placement.top},{placement.left}): {count}"
    tally.expect(name, ok, detail)


def check_packed_frames(tally, placements, rules):
    frames = cases.edges_case().frames
    config = chip_config(cases.EDGE_THRESHOLD)
    for index, frame in enumerate(frames):
        events = model.frame_events(frame, config, rules)
        found = sorted((event.row, event.column) for event in events)
        expected = sorted(position for placement in placements if placement.frame == index
                          for position in placement.events())
        tally.expect(f"edges frame {index} packed: {len(expected)} events, no stray ones",
                     found == expected, f"{len(found)} found")


# Stripe split

def check_split(tally, name, frames, config, rules):
    for index, raw in enumerate(frames):
        values, _, keep = model.analyse_frame(raw, config, rules)
        split = model.split_kept(values, config, rules)
        tally.expect(f"{name} frame {index}: four stripes with halo keep what the chip keeps",
                     np.array_equal(keep, split), f"{int((keep != split).sum())} pixels differ")


# Case files

def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def check_case_files(tally, directory):
    for builder in cases.CASES:
        name = builder().name
        folder = directory / name
        if not folder.is_dir():
            tally.expect(f"case {name} files present", False, f"{folder} missing")
            continue
        meta = read_hex(folder / "meta.hex")
        writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "writes.hex")]
        pixels = np.array(read_hex(folder / "pixels.hex")).reshape(meta[0], model.ROWS, model.COLUMNS)
        beats = model.run(list(pixels), writes)
        expected = read_hex(folder / "expected.hex")
        counts = read_hex(folder / "frames.hex")
        derived = [(last << 32) | data for frame in beats for last, data in frame]
        consistent = (derived == expected and counts == [len(frame) for frame in beats]
                      and meta[2] == len(writes) and meta[3] == len(expected))
        tally.expect(f"case {name} files agree with the model: {meta[3]} beats", consistent)


def main():
    parser = argparse.ArgumentParser(description="Check the gundi-ecp reference model against the plateau, tie and edge cases.")
    parser.add_argument("--break", dest="broken", choices=sorted(model.ALL_RULES),
                        help="run with one rule switched off, which must make the check fail")
    parser.add_argument("--cases", type=pathlib.Path, help="also re-derive the case files in this folder")
    arguments = parser.parse_args()
    rules = model.ALL_RULES - {arguments.broken}
    if arguments.broken:
        print(f"rule '{arguments.broken}' switched off, failures expected")

    tally = Tally()
    print("arithmetic")
    check_arithmetic(tally)

    print("fixed positions")
    check_fixed_positions(tally, rules)

    print("edges placements")
    placements, _ = cases.edge_placements()
    for placement in placements:
        check_placement(tally, placement, rules)
    check_packed_frames(tally, placements, rules)

    print("stripe split")
    check_split(tally, "edges", cases.edges_case().frames, chip_config(cases.EDGE_THRESHOLD), rules)
    for builder in (cases.basic_case, cases.correction_case, cases.dense_case, cases.backlog_case):
        case = builder()
        check_split(tally, case.name, case.frames, model.apply_writes(case.writes), rules)

    if arguments.cases:
        print("case files")
        check_case_files(tally, arguments.cases)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
