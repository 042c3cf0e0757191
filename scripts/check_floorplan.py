# Floorplan and scan targets

import fnmatch
import json
import os
import re
import sys
import tomllib

import odb

failures = []


# Least height of the band under each FIFO, which its pins face (the floorplan script's FIFO_BAND)
FIFO_BAND_MIN_UM = 150.0

def check(passed, message):
    print(("PASS  " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


def load(path):
    if not os.path.exists(path):
        check(False, "%s exists" % path)
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def expectations(level):
    """Targets from the flow settings and the locked limits, with any override from CHECK_EXPECT."""
    with open("signoff/%s.limits.toml" % level, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    expect = {
        "utilization_pct": float(os.environ["OUTLINE_UTILIZATION"]) if level == "ecp_stripe" else None,
        "utilization_tolerance_pct": 2.0,
        "placed_density_max_pct": 68.0,
        "keepout_x_um": float(os.environ["MACRO_ROWS_HALO_X"]),
        "keepout_y_um": float(os.environ["MACRO_ROWS_HALO_Y"]),
        "chains": int(os.environ["SCAN_CHAINS"]),
        "max_layer": os.environ["MAX_ROUTING_LAYER"],
        "limit_layer": limits["routing"]["top_layer"],
        "supply_layer": limits["routing"]["top_supply_layer"],
        "channel_um": 20.0,
        "bottom_channel_um": 30.0,
    }
    for item in os.environ.get("CHECK_EXPECT", "").split():
        key, value = item.split("=", 1)
        if key not in expect:
            sys.exit("check_floorplan: unknown target %s" % key)
        expect[key] = type(expect[key])(value) if expect[key] is not None else float(value)
        print("note  target %s set to %s by CHECK_EXPECT" % (key, value))
    return expect


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith("sg13g2_fill"))
    return 100.0 * used / (core.dx() * core.dy())


def row_density(block):
    """Standard cells over the rows that can take them, fill left out."""
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("sg13g2_fill"))
    return 100.0 * cells / rows


def pin_shapes(block):
    """Each signal port's side, layer and centre."""
    die = block.getDieArea()
    shapes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                side = "inside"
                if box.xMin() <= die.xMin():
                    side = "west"
                elif box.xMax() >= die.xMax():
                    side = "east"
                elif box.yMax() >= die.yMax():
                    side = "north"
                elif box.yMin() <= die.yMin():
                    side = "south"
                shapes[bterm.getName()] = {
                    "side": side,
                    "layer": box.getTechLayer().getName(),
                    "x": um(block, (box.xMin() + box.xMax()) / 2),
                    "y": um(block, (box.yMin() + box.yMax()) / 2),
                }
    return shapes


def bus_index(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check_sides(shapes, rules):
    wrong = [name for name, shape in shapes.items()
             if shape["side"] != next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)]
    check(not wrong, "every pin is on its planned edge%s" % ("" if not wrong else ": " + ", ".join(sorted(wrong)[:6])))


def check_column_order(shapes, pattern, label):
    data = sorted((bus_index(name)[1], shape["x"]) for name, shape in shapes.items() if fnmatch.fnmatchcase(name, pattern))
    ordered = all(a[1] < b[1] for a, b in zip(data, data[1:]))
    check(bool(data) and ordered, "%s pins run in column order along the top edge" % label)


def check_layers(block, shapes, expect):
    layer_order = [layer.getName() for layer in block.getDataBase().getTech().getLayers() if layer.getType() == "ROUTING"]
    top = layer_order.index(expect["max_layer"])
    check(expect["max_layer"] == expect["limit_layer"],
          "the flow routes signals up to %s, the top layer of the limits (%s)" % (expect["max_layer"], expect["limit_layer"]))
    high = [name for name, shape in shapes.items() if layer_order.index(shape["layer"]) > top]
    check(not high, "every signal pin lies on %s or below" % expect["max_layer"])
    supply_top = layer_order.index(expect["supply_layer"])
    supply_pins = set()
    above = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_pins.add(box.getTechLayer().getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer_order.index(layer.getName()) > supply_top:
                    above.add(layer.getName())
    check(supply_pins == {expect["supply_layer"]},
          "supply pins lie on %s (found %s)" % (expect["supply_layer"], ", ".join(sorted(supply_pins)) or "none"))
    check(not above, "the grid stays on %s and below" % expect["supply_layer"])


def pin_edge(inst):
    """The edge that a kit SRAM's pins face once placed: R0 keeps them at the bottom, MX turns them up."""
    return "top" if inst.getOrient() in ("MX", "R180") else "bottom"


def overlaps_x(a, b):
    return a.getBBox().xMin() < b.getBBox().xMax() and b.getBBox().xMin() < a.getBBox().xMax()


def check_facing(lower, upper, label):
    faced = pin_edge(lower) == "top" and pin_edge(upper) == "bottom" and overlaps_x(lower, upper) \
        and lower.getBBox().yMax() < upper.getBBox().yMin()
    check(faced, "%s face each other (%s %s below %s %s)" % (label, lower.getName(), lower.getOrient(),
                                                            upper.getName(), upper.getOrient()))


def check_keepouts(block, expect):
    halo_x = int(expect["keepout_x_um"] * block.getDbUnitsPerMicron())
    halo_y = int(expect["keepout_y_um"] * block.getDbUnitsPerMicron())
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            if box.xMax() > macro.xMin() - halo_x and box.xMin() < macro.xMax() + halo_x \
                    and box.yMax() > macro.yMin() - halo_y and box.yMin() < macro.yMax() + halo_y:
                intruders.append(inst.getName())
    check(not intruders, "no cell within %.1f x %.1f um of a macro%s"
          % (expect["keepout_x_um"], expect["keepout_y_um"],
             "" if not intruders else " (%d, first %s)" % (len(intruders), intruders[0])))


def unit_fraction(block, prefix, inside):
    cells = [inst for inst in block.getInsts() if inst.getName().startswith(prefix) and not inst.getMaster().isBlock()]
    if not cells:
        return 0.0
    return sum(1 for inst in cells if inside(inst.getBBox())) / len(cells)


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def chain_next(net):
    """The scan data pin, block pin or port that a chain net feeds, past buffers."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        name = iterm.getMTerm().getName()
        inst = iterm.getInst()
        if name == "SCD" or (inst.getMaster().isBlock() and name.startswith("scan_in[")):
            return iterm
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            return bterm
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            found = chain_next(iterm.getInst().findITerm("X").getNet())
            if found is not None:
                return found
    return None


def trace_chain(block, index):
    """Follow chain index from scan_in to scan_out: flops per segment and the blocks passed, in order."""
    net = block.findBTerm("scan_in[%d]" % index).getNet()
    segments = [[]]
    blocks = []
    for _ in range(100000):
        target = chain_next(net)
        if target is None:
            return segments, blocks, False
        if isinstance(target, odb.dbBTerm):
            return segments, blocks, target.getName() == "scan_out[%d]" % index
        inst = target.getInst()
        if inst.getMaster().isBlock():
            blocks.append(inst.getName())
            segments.append([])
            net = inst.findITerm("scan_out[%d]" % index).getNet()
        else:
            segments[-1].append(inst.getName())
            net = inst.findITerm("Q").getNet()
        if net is None:
            return segments, blocks, False
    return segments, blocks, False


def check_chains(block, expect, block_order):
    excluded = os.environ.get("SCAN_EXCLUDE", "").split()
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if "df" in inst.getMaster().getName() and inst.findITerm("SCD") is None]
    check(all(any(fnmatch.fnmatchcase(name, p) for p in excluded) for name in plain_flops) and plain_flops,
          "only the reset synchronisers and release flops stay out of the chains (%d: %s)"
          % (len(plain_flops), ", ".join(sorted(plain_flops)[:4])))
    chained = []
    lengths = []
    ports = [block.findBTerm("scan_in[%d]" % i) for i in range(expect["chains"])]
    check(all(port is not None for port in ports) and block.findBTerm("scan_in[%d]" % expect["chains"]) is None,
          "the block has %d scan inputs" % expect["chains"])
    for index in range(expect["chains"]):
        if ports[index] is None:
            continue
        segments, blocks, reached = trace_chain(block, index)
        check(reached and blocks == block_order,
              "chain %d runs from scan_in[%d] through %d segments to scan_out[%d]"
              % (index, index, len(segments), index))
        for segment_index, segment in enumerate(segments):
            chained += segment
            lengths.append((segment_index, len(segment)))
    check(len(chained) == len(set(chained)) and set(chained) == scan_flops,
          "every scan flop is in exactly one chain (%d of %d)" % (len(set(chained)), len(scan_flops)))
    for segment_index in sorted({s for s, _ in lengths}):
        sizes = [n for s, n in lengths if s == segment_index]
        if not any(sizes):
            continue
        check(max(sizes) - min(sizes) <= 1, "segment %d is balanced over the chains (%d to %d flops)"
              % (segment_index, min(sizes), max(sizes)))


def partner(name):
    base, index = bus_index(name)
    for west, east in (("lane_w_", "lane_e_"), ("cfg_w_", "cfg_e_"), ("halo_w_in_", "halo_e_out_"),
                       ("halo_w_out_", "halo_e_in_"), ("scan_in", "scan_out")):
        if base.startswith(west):
            base = east + base[len(west):]
            return base if index < 0 else "%s[%d]" % (base, index)
    return None


def check_stripe(placed, expect):
    shapes = pin_shapes(placed)
    check_sides(shapes, [("pix_*", "north"), ("clk", "south"), ("rst_n", "south"), ("scan_en", "south"),
                         ("lane_w_*", "west"), ("cfg_w_*", "west"), ("halo_w_*", "west"), ("scan_in*", "west"),
                         ("lane_e_*", "east"), ("cfg_e_*", "east"), ("halo_e_*", "east"), ("scan_out*", "east")])
    check_column_order(shapes, "pix_data*", "pix_data")
    uneven = [name for name in shapes if shapes[name]["side"] == "west"
              and (partner(name) not in shapes or abs(shapes[partner(name)]["y"] - shapes[name]["y"]) > 0.01)]
    check(not uneven, "every west pin has its east partner at the same height%s"
          % ("" if not uneven else ": " + ", ".join(sorted(uneven)[:4])))

    # Keep the lane and configuration pins in a Metal3 band that no SRAM covers
    macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
    spans = [(um(placed, m.getBBox().yMin()), um(placed, m.getBBox().yMax())) for m in macros]
    bus = [s for n, s in shapes.items() if n.startswith(("lane_", "cfg_"))]
    covered = [s for s in bus if s["layer"] != "Metal3" or any(low <= s["y"] <= high for low, high in spans)]
    check(bus and not covered, "lane and configuration pins lie on Metal3 in a band that no SRAM covers")

    # Face the maps to each other across the correction logic, and the table to the centroid logic
    roles = {}
    for inst in macros:
        for role in ("offset", "gain", "table"):
            if role in inst.getName():
                roles[role] = inst
    check(len(roles) == 3, "the offset map, gain map and table are found by name")
    if len(roles) == 3:
        lower, upper = sorted((roles["offset"], roles["gain"]), key=lambda inst: inst.getBBox().yMin())
        check_facing(lower, upper, "the offset and gain maps")
        table = roles["table"]
        edge = pin_edge(table)
        owner = table.getName().split("/")[0] + "/"
        if edge == "top":
            fraction = unit_fraction(placed, owner, lambda box: box.yMin() >= table.getBBox().yMax())
        else:
            fraction = unit_fraction(placed, owner, lambda box: box.yMax() <= table.getBBox().yMin())
        check(fraction > 0.5, "the table's pins face %s, where %.0f%% of %s lies" % (edge, 100 * fraction, owner[:-1]))
        owner = lower.getName().split("/")[0] + "/"
        gap = unit_fraction(placed, owner, lambda box: lower.getBBox().yMax() <= box.yMin() and box.yMax() <= upper.getBBox().yMin())
        print("note  %.0f%% of %s lies between the maps" % (100 * gap, owner[:-1]))
    check_row_free(placed)
    check_layers(placed, shapes, expect)
    check_chains(placed, expect, [])


def check_row_free(placed):
    """The plan's boxes without rows hold neither a row nor a cell."""
    path = os.environ.get("CHECK_PLAN", os.path.join(os.environ["OBJECTS_DIR"], "plan", "plan.json"))
    if not os.path.exists(path):
        check(False, "%s exists" % path)
        return
    with open(path) as plan_file:
        boxes = json.load(plan_file).get("row_free")
    if not boxes:
        check(False, "the plan lists its boxes without rows")
        return
    dbu = placed.getDbUnitsPerMicron()
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = (round(value * dbu) for value in (x1, y1, x2, y2))

        def inside(box):
            return box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2

        rows = [row.getName() for row in placed.getRows() if inside(row.getBBox())]
        cells = [inst.getName() for inst in placed.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and inside(inst.getBBox())]
        check(not rows and not cells, "no row and no cell in the box without rows (%.1f, %.1f) to (%.1f, %.1f) um%s"
              % (x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu,
                 "" if not rows and not cells else " (%d rows, %d cells, first %s)"
                 % (len(rows), len(cells), (rows + cells)[0])))


def check_top(placed, expect):
    shapes = pin_shapes(placed)
    check_sides(shapes, [("pix*", "north"), ("evt_*", "east"), ("scan_out*", "east"), ("s_axi_*", "west"),
                         ("rst_n", "west"), ("axi_rst_n", "west"), ("scan_in*", "west"), ("scan_en", "west"),
                         ("axi_phase", "west"), ("clk", "south")])
    die = placed.getDieArea()
    check(shapes.get("clk", {}).get("x", 1e9) - um(placed, die.xMin()) < 40.0, "clk enters at the bottom-left corner")

    # Line up the stripes, all R0, with even channels, and keep each stripe's pixel pins above it
    stripes = sorted((inst for inst in placed.getInsts() if inst.getMaster().getName() == "ecp_stripe"),
                     key=lambda inst: inst.getBBox().xMin())
    check([s.getName() for s in stripes] == ["u_stripe%d" % k for k in range(4)], "four stripes stand in a row in order")
    check(all(s.getOrient() == "R0" for s in stripes), "every stripe is placed R0")
    check(len({s.getBBox().yMin() for s in stripes}) == 1, "the stripes share one height")
    channels = [um(placed, b.getBBox().xMin() - a.getBBox().xMax()) for a, b in zip(stripes, stripes[1:])]
    check(all(abs(c - expect["channel_um"]) < 1.0 for c in channels),
          "channels between stripes are %s um" % ", ".join("%.2f" % c for c in channels))
    bottom = um(placed, stripes[0].getBBox().yMin() - placed.getCoreArea().yMin())
    check(bottom >= expect["bottom_channel_um"] - 0.5, "the bottom channel is %.2f um" % bottom)
    for index, stripe in enumerate(stripes):
        box = stripe.getBBox()
        outside = [n for n, s in shapes.items() if n.startswith("pix%d_" % index)
                   and not um(placed, box.xMin()) <= s["x"] <= um(placed, box.xMax())]
        check(not outside, "pix%d pins stand above u_stripe%d" % (index, index))
        check_column_order(shapes, "pix%d_data*" % index, "pix%d_data" % index)

    # Stand the FIFOs in one column, all R0 with their pins on the bottom edge, each above a band of its own
    fifos = sorted((inst for inst in placed.getInsts() if inst.getMaster().isBlock()
                    and inst.getMaster().getName() != "ecp_stripe"), key=lambda inst: inst.getBBox().yMin())
    check(len(fifos) == 4 and len({f.getBBox().xMin() for f in fifos}) == 1, "the four FIFOs stand in one column")
    check(all(pin_edge(f) == "bottom" for f in fifos), "every FIFO has its pins on its bottom edge")
    floor = placed.getCoreArea().yMin()
    for fifo in fifos:
        band = um(placed, fifo.getBBox().yMin() - floor)
        check(band >= FIFO_BAND_MIN_UM, "the band under %s is %.1f um (at least %.1f um)"
              % (fifo.getName(), band, FIFO_BAND_MIN_UM))
        low, high = floor, fifo.getBBox().yMin()
        owner = fifo.getName().split("/")[0] + "/"
        fraction = unit_fraction(placed, owner, lambda box: low <= box.yMin() and box.yMax() <= high)
        print("note  %.0f%% of %s lies in the band under its FIFO" % (100 * fraction, owner[:-1]))
        floor = fifo.getBBox().yMax()
    check_layers(placed, shapes, expect)
    check_chains(placed, expect, [s.getName() for s in stripes])


def main():
    level = os.environ["DESIGN_NAME"]
    results = os.environ["RESULTS_DIR"]
    expect = expectations(level)
    print("check_floorplan: %s in %s" % (level, results))

    # Hold the outline to its starting utilization, and the placement to its ceiling
    floorplan = load(os.path.join(results, "2_floorplan.odb"))
    placed = load(os.path.join(results, "3_place.odb"))
    start = utilization(floorplan)
    if expect["utilization_pct"] is not None:
        check(abs(start - expect["utilization_pct"]) <= expect["utilization_tolerance_pct"],
              "floorplan utilization is %.1f%% (target %.1f%%)" % (start, expect["utilization_pct"]))
    else:
        print("note  floorplan utilization is %.1f%%" % start)
    print("note  placed utilization is %.1f%%" % utilization(placed))
    density = row_density(placed)
    check(density <= expect["placed_density_max_pct"],
          "placed cells fill %.1f%% of the rows (at most %.1f%%)" % (density, expect["placed_density_max_pct"]))
    check_keepouts(placed, expect)

    if level == "ecp_stripe":
        check_stripe(placed, expect)
    else:
        check_top(placed, expect)

    if failures:
        print("check_floorplan: %s FAILED %d targets" % (level, len(failures)))
        sys.exit(1)
    print("check_floorplan: %s meets every target" % level)


main()
