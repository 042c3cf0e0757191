# DRC markers inside the kit's SRAMs

import re
import sys
import xml.etree.ElementTree as tree

import odb


def macro_boxes(block, offset=(0.0, 0.0)):
    # List the kit's SRAMs of a block, in microns from the die origin
    scale = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName().startswith("RM_IHPSG13_"):
            box = inst.getBBox()
            boxes.append((inst.getName(), offset[0] + box.xMin() / scale, offset[1] + box.yMin() / scale,
                          offset[0] + box.xMax() / scale, offset[1] + box.yMax() / scale))
    return boxes


def main():
    report, top_odb, stripe_odb, rule = sys.argv[1:5]

    # Place the kit's SRAMs of every stripe instance and of the top
    database = odb.dbDatabase.create()
    odb.read_db(database, top_odb)
    top = database.getChip().getBlock()
    scale = top.getDbUnitsPerMicron()
    stripe_database = odb.dbDatabase.create()
    odb.read_db(stripe_database, stripe_odb)
    stripe = stripe_database.getChip().getBlock()
    boxes = macro_boxes(top)
    for inst in top.getInsts():
        if inst.getMaster().getName() != "ecp_stripe":
            continue
        if inst.getOrient() != "R0":
            sys.exit(f"check_drc_srams: {inst.getName()} is {inst.getOrient()}, only R0 is handled")
        x, y = inst.getLocation()
        boxes += [(f"{inst.getName()}/{name}", *box) for name, *box in macro_boxes(stripe, (x / scale, y / scale))]
    print(f"check_drc_srams: {len(boxes)} SRAMs of the kit")

    # Sort the markers of the rule by SRAM
    root = tree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"check_drc_srams: {report} has no items section")
    inside, outside, other = {}, [], 0
    for item in items:
        category = item.findtext("category", "").strip("'")
        if category != rule:
            other += 1
            continue
        values = item.find("values")
        numbers = re.findall(r"-?\d+(?:\.\d+)?", values[0].text if values is not None and len(values) else "")
        if len(numbers) < 2:
            sys.exit(f"check_drc_srams: unreadable marker of {rule}")
        x, y = float(numbers[0]), float(numbers[1])
        home = next((name for name, x1, y1, x2, y2 in boxes if x1 <= x <= x2 and y1 <= y <= y2), None)
        if home is None:
            outside.append((x, y))
        else:
            inside[home] = inside.get(home, 0) + 1

    # Report and judge
    for name in sorted(inside):
        print(f"check_drc_srams: {inside[name]:6d} markers of {rule} inside {name}")
    for x, y in outside[:20]:
        print(f"check_drc_srams: marker of {rule} outside every SRAM at ({x:.3f}, {y:.3f}) um")
    print(f"check_drc_srams: {sum(inside.values())} inside, {len(outside)} outside, {other} markers of other rules")
    if not inside and not outside:
        sys.exit(f"check_drc_srams: no marker of {rule} in {report}")
    if outside:
        print("FAIL check_drc_srams")
        sys.exit(1)
    print("PASS check_drc_srams")


main()
