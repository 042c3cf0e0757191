# Placement dump for the layout picture

import json
import sys

import odb


def unit_of(name):
    # Name a cell after its top-level instance
    head = name.replace("\\", "").split("/")[0].split(".")[0]
    return head if head.startswith("u_") or head.startswith("g_") else "other"


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    shapes = {"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
              "macros": [], "cells": {}}

    # Collect macros and standard cells by unit, without fill
    for inst in block.getInsts():
        box = inst.getBBox()
        rect = [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]
        if inst.getMaster().isBlock():
            shapes["macros"].append({"name": inst.getName(), "master": inst.getMaster().getName(), "box": rect})
        elif inst.isPlaced() and not inst.getMaster().getName().startswith("sg13g2_fill"):
            shapes["cells"].setdefault(unit_of(inst.getName()), []).append(rect)

    with open(sys.argv[2], "w") as out:
        json.dump(shapes, out)
    print(f"layout_dump: {sys.argv[1]} -> {sys.argv[2]}, {len(shapes['macros'])} macros, {len(shapes['cells'])} units")


main()
