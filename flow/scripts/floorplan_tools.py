# Floorplan helpers

import fnmatch
import json
import math
import os

import odb

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
HORIZONTAL_TRACK = 0.42
VERTICAL_TRACK = 0.48
PIN_WIDTH = 0.21
PIN_LENGTH = 0.72


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_flop(master):
    name = master.getName()
    return name.startswith("sg13g2_df") or name.startswith("sg13g2_sdf")


def scan_twin(db, master):
    if not master.getName().startswith("sg13g2_df"):
        return None
    return db.findMaster("sg13g2_s" + master.getName()[len("sg13g2_"):])


def matches_any(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def cell_summary(db, block, excluded_patterns):
    """Count and measure the standard cells, leaving out the buffers that ABC adds."""
    summary = {
        "instances": 0,
        "buffers": 0,
        "flops": 0,
        "scanned_flops": 0,
        "clock_gates": 0,
        "tie_cells": 0,
        "macros": 0,
        "cell_area_um2": 0.0,
        "scan_growth_um2": 0.0,
        "tie_growth_um2": 0.0,
        "macro_area_um2": 0.0,
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master_area(block, master)
        if master.isBlock():
            summary["macros"] += 1
            summary["macro_area_um2"] += area
            continue
        name = master.getName()
        if name.startswith("sg13g2_buf_"):
            summary["buffers"] += 1
            continue
        summary["instances"] += 1
        summary["cell_area_um2"] += area
        if name.startswith("sg13g2_tie"):
            summary["tie_cells"] += 1
            # The floorplan gives every pin on a tie net a tie cell of its own.
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    loads = sum(1 for load in iterm.getNet().getITerms() if load.isInputSignal())
                    summary["tie_growth_um2"] += max(loads - 1, 0) * area
        if "gcp" in name:
            summary["clock_gates"] += 1
        if is_flop(master):
            summary["flops"] += 1
            twin = scan_twin(db, master)
            if twin is not None and not matches_any(inst.getName(), excluded_patterns):
                summary["scanned_flops"] += 1
                summary["scan_growth_um2"] += master_area(block, twin) - area
    return summary


def ports(block):
    return {bterm.getName(): bterm.getIoType() for bterm in block.getBTerms()}


def bus_key(name):
    """Split 'word[12]' into ('word', 12); a scalar port gets index -1."""
    if name.endswith("]") and "[" in name:
        base, index = name[:-1].split("[")
        return base, int(index)
    return name, -1


def write_outline(path, die, core):
    with open(path, "w") as out:
        out.write("# Outline\n\n")
        out.write('set ::env(DIE_AREA) "%.3f %.3f %.3f %.3f"\n' % die)
        out.write('set ::env(CORE_AREA) "%.3f %.3f %.3f %.3f"\n' % core)


def write_macros(path, placements):
    with open(path, "w") as out:
        out.write("# Macro placement\n\n")
        for placement in placements:
            out.write(
                "place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact\n"
                % (placement["name"], placement["x"], placement["y"], placement["orient"])
            )


def write_pins(path, pins):
    with open(path, "w") as out:
        out.write("# Pin placement\n\n")
        for pin in pins:
            x, y = pin["x"], pin["y"]
            if pin["side"] in ("west", "east"):
                size = (PIN_LENGTH, PIN_WIDTH)
                x += PIN_LENGTH / 2 if pin["side"] == "west" else -PIN_LENGTH / 2
            else:
                size = (PIN_WIDTH, PIN_LENGTH)
                y += PIN_LENGTH / 2 if pin["side"] == "south" else -PIN_LENGTH / 2
            out.write(
                "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.2f %.2f}\n"
                % (pin["name"], pin["layer"], x, y, size[0], size[1])
            )


def write_cell_report(summary):
    """Record the synthesized cell counts, without ABC buffers, where the flow keeps its reports."""
    reports = os.environ.get("REPORTS_DIR")
    if not reports:
        return
    with open(os.path.join(reports, "synth_cells.txt"), "w") as out:
        for key in sorted(summary):
            out.write("%-16s %s\n" % (key, round(summary[key], 1)))


def write_plan(path, plan):
    with open(path, "w") as out:
        json.dump(plan, out, indent=1, sort_keys=True)


def output_dir(path):
    os.makedirs(path, exist_ok=True)
    return path
