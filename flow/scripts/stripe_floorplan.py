# Stripe floorplan

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_tools as tools  # noqa: E402

# Die margins around the core, whole sites and rows
MARGIN_X = 9.60
MARGIN_Y = 7.56

# Gap between the two maps for the correction logic, and strips without rows along its floor and down the offset
# map's east end
# In run stripe-16 the gap was 160 um tall: 374 nets left it through its east mouth, against 381 Metal3 tracks
# across that height, and detailed routing ended with 255 of its 323 markers at the mouth. In run stripe-17 the gap
# was 240 um tall with rows throughout, and placement filled the new rows with 1,059 cells of the line buffer: 547
# nets then crossed the gap's edge and global routing kept an overflow of 1,080. In run stripe-18 the gap kept
# 160 um of rows above a strip without rows, and 295 nets crossed its edge, but the cells beside the offset map's
# east end stood at 90% to 110% of their area, and global routing kept an overflow of 140 there. Now a second strip
# runs down the map's east end, so that the nets from the gap to the band below have a passage free of cells.
CORRECTION_GAP = 240.0
ROUTING_STRIP = 80.0
STRIP_WIDTH = 40.0

# Logic column east of the SRAMs, at least
LOGIC_COLUMN = 240.0

# Pin pitches along the edges
SIDE_PITCH = 2 * tools.HORIZONTAL_TRACK
TOP_PITCH = 4 * tools.VERTICAL_TRACK
GROUP_GAP = 4

SIDE_PAIRS = (
    ("scan_in", "scan_out"),
    ("cfg_w_rsp_", "cfg_e_rsp_"),
    ("cfg_w_req_", "cfg_e_req_"),
    ("lane_w_", "lane_e_"),
    ("halo_w_in_", "halo_e_out_"),
    ("halo_w_out_", "halo_e_in_"),
)
BOTTOM_PORTS = ("rst_n", "clk", "scan_en")
LANE_FIELDS = ("valid", "word", "frontier_tag", "frontier_row")
MAP_ROLES = (("offset", "offset_map"), ("gain", "gain_map"), ("table", "table"))


def find_sram_roles(block):
    """Tell the offset map, gain map and table apart by instance name."""
    roles = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        found = [role for keyword, role in MAP_ROLES if keyword in name]
        if len(found) != 1:
            sys.exit("stripe_floorplan: cannot tell the role of SRAM %s" % name)
        if found[0] in roles:
            sys.exit("stripe_floorplan: two SRAMs for %s" % found[0])
        roles[found[0]] = inst
    missing = [role for _, role in MAP_ROLES if role not in roles]
    if missing:
        sys.exit("stripe_floorplan: no SRAM found for %s" % ", ".join(missing))
    return roles


def lane_of(base, index, widths, lanes):
    field = base.split("_", 2)[2]
    return index // (widths[base] // lanes) if field in LANE_FIELDS else 0


def side_slots(names):
    """Order the west and east pins into slots of equal height, west pin beside its east partner."""
    widths = {}
    for name in names:
        base, index = tools.bus_key(name)
        widths[base] = max(widths.get(base, 0), index + 1)
    east_lanes = widths.get("lane_e_valid", 1)
    west_lanes = widths.get("lane_w_valid", 1)

    def order(name):
        base, index = tools.bus_key(name)
        lanes = west_lanes if base.startswith("lane_w_") else east_lanes
        lane = lane_of(base, index, widths, lanes) if base.startswith("lane_") else 0
        field = base.split("_", 2)[2] if base.startswith("lane_") else base
        rank = LANE_FIELDS.index(field) if field in LANE_FIELDS else 0
        return (lane, rank, field, index)

    groups = []
    for west_prefix, east_prefix in SIDE_PAIRS:
        west = sorted((n for n in names if n.startswith(west_prefix)), key=order)
        east = sorted((n for n in names if n.startswith(east_prefix)), key=order)
        partners = {}
        for name in east:
            base, index = tools.bus_key(name)
            partners[(west_prefix + base[len(east_prefix):], index)] = name
        slots = []
        for name in west:
            base, index = tools.bus_key(name)
            partner = partners.pop((base, index), None)
            if partner is None:
                sys.exit("stripe_floorplan: %s has no east partner" % name)
            slots.append((name, partner))
        slots.extend((None, name) for name in sorted(partners.values(), key=order))
        if west_prefix == "lane_w_":
            slots.sort(key=lambda slot: order(slot[1]))
        groups.append(slots)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    utilization = float(os.environ.get("OUTLINE_UTILIZATION", "52")) / 100
    halo_x = float(os.environ.get("MACRO_ROWS_HALO_X", "10"))
    halo_y = float(os.environ.get("MACRO_ROWS_HALO_Y", "10"))
    excluded = os.environ.get("SCAN_EXCLUDE", "").split()

    # Query the synthesized stripe
    db, block = tools.load_block(args.odb)
    summary = tools.cell_summary(db, block, excluded)
    tools.write_cell_report(summary)
    srams = find_sram_roles(block)
    port_types = tools.ports(block)
    print("stripe_floorplan: %d cells, %d flops, %.0f um2 of cells, %.0f um2 with scan and ties, %.0f um2 of SRAM"
          % (summary["instances"], summary["flops"], summary["cell_area_um2"],
             summary["cell_area_um2"] + summary["scan_growth_um2"] + summary["tie_growth_um2"],
             summary["macro_area_um2"]))

    def size(role):
        master = srams[role].getMaster()
        return tools.microns(block, master.getWidth()), tools.microns(block, master.getHeight())

    sram_width = max(size(role)[0] for _, role in MAP_ROLES)

    # Order the side pins into slots
    names = [name for name in port_types if not name.startswith("pix_") and name not in BOTTOM_PORTS]
    unknown = [name for name in names if not any(name.startswith(p) for pair in SIDE_PAIRS for p in pair)]
    if unknown:
        sys.exit("stripe_floorplan: no edge planned for %s" % ", ".join(sorted(unknown)))
    groups = side_slots(names)
    slot_count = sum(len(group) for group in groups) + GROUP_GAP * (len(groups) - 1)

    # Size a square core for the target utilization, tall enough for the SRAM stack and the band
    table_height = size("table")[1]
    map_height = size("gain_map")[1]
    stack = table_height + 2 * map_height + CORRECTION_GAP + 4 * halo_y + slot_count * SIDE_PITCH
    cells = summary["cell_area_um2"] + summary["scan_growth_um2"] + summary["tie_growth_um2"]
    needed = (cells + summary["macro_area_um2"]) / utilization
    side = math.sqrt(needed)
    height = tools.snap_up(max(side, stack), tools.ROW_HEIGHT)
    width = tools.snap_up(max(needed / height, sram_width + halo_x + LOGIC_COLUMN), tools.SITE_WIDTH)

    # Stack the SRAMs along the west edge
    core_x = MARGIN_X
    core_y = MARGIN_Y
    gain_y = tools.snap_down(height - map_height, tools.ROW_HEIGHT)
    offset_y = tools.snap_down(gain_y - CORRECTION_GAP - map_height, tools.ROW_HEIGHT)
    placements = [
        {"role": "table", "orient": "MX", "x": core_x, "y": core_y},
        {"role": "offset_map", "orient": "MX", "x": core_x, "y": core_y + offset_y},
        {"role": "gain_map", "orient": "R0", "x": core_x, "y": core_y + gain_y},
    ]
    for placement in placements:
        inst = srams[placement["role"]]
        placement["name"] = inst.getName()
        placement["master"] = inst.getMaster().getName()
        placement["width"], placement["height"] = size(placement["role"])

    # Centre the side pins in the band that no SRAM covers
    band_low = core_y + table_height + halo_y
    band_high = core_y + offset_y - halo_y
    pitch = SIDE_PITCH
    if slot_count * pitch > band_high - band_low:
        pitch = tools.HORIZONTAL_TRACK
    if slot_count * pitch > band_high - band_low:
        sys.exit("stripe_floorplan: %d side pins do not fit the %.1f um band" % (slot_count, band_high - band_low))
    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y
    first = tools.snap_down((band_low + band_high - slot_count * pitch) / 2, tools.HORIZONTAL_TRACK)
    pins = []
    slot = 0
    for group in groups:
        for west, east in group:
            y = first + slot * pitch
            if west is not None:
                pins.append({"name": west, "side": "west", "layer": "Metal3", "x": 0.0, "y": y})
            pins.append({"name": east, "side": "east", "layer": "Metal3", "x": die_width, "y": y})
            slot += 1
        slot += GROUP_GAP

    # Put the pixel pins in column order over the logic column
    column_low = core_x + sram_width + halo_x
    column_mid = (column_low + core_x + width) / 2
    pixel = sorted((n for n in port_types if n.startswith("pix_")),
                   key=lambda n: (tools.bus_key(n)[0] == "pix_data", tools.bus_key(n)))
    x = tools.snap_down(column_mid - len(pixel) * TOP_PITCH / 2, tools.VERTICAL_TRACK)
    for name in pixel:
        pins.append({"name": name, "side": "north", "layer": "Metal2", "x": x, "y": die_height})
        x += TOP_PITCH

    # Bring clock, reset and scan enable in at the bottom of the logic column
    x = tools.snap_down(column_mid - 10.0, tools.VERTICAL_TRACK)
    for name in BOTTOM_PORTS:
        if name not in port_types:
            sys.exit("stripe_floorplan: port %s is missing" % name)
        pins.append({"name": name, "side": "south", "layer": "Metal2", "x": x, "y": 0.0})
        x += tools.snap_down(10.0, tools.VERTICAL_TRACK)

    # Write the plan
    out = tools.output_dir(args.out)
    die = (0.0, 0.0, die_width, die_height)
    core = (core_x, core_y, core_x + width, core_y + height)
    tools.write_outline(os.path.join(out, "outline.tcl"), die, core)
    tools.write_macros(os.path.join(out, "macros.tcl"), placements)

    # The routing strips: along the gap's floor above the offset map's keep-out, and down the map's east end
    map_east = core_x + size("offset_map")[0] + halo_x
    strip_low = core_y + offset_y + size("offset_map")[1] + halo_y
    strips = [
        (core_x, strip_low, map_east + STRIP_WIDTH, strip_low + ROUTING_STRIP),
        (map_east, core_y + offset_y - halo_y, map_east + STRIP_WIDTH, strip_low),
    ]
    with open(os.path.join(out, "rows.tcl"), "w") as handle:
        handle.write("# Generated by flow/scripts/stripe_floorplan.py: boxes without rows\n")
        for strip in strips:
            handle.write("cut_rows_in_box %.3f %.3f %.3f %.3f\n" % strip)

    tools.write_pins(os.path.join(out, "pins.tcl"), pins)
    tools.write_plan(os.path.join(out, "plan.json"), {
        "level": "ecp_stripe",
        "die": die,
        "core": core,
        "utilization_pct": utilization * 100,
        "summary": summary,
        "keepout_um": [halo_x, halo_y],
        "row_free": [list(strip) for strip in strips],
        "macros": placements,
        "band": {"layer": "Metal3", "low": first, "high": first + slot_count * pitch},
        "pins": pins,
        "pairs": [[w, e] for group in groups for w, e in group if w is not None],
    })
    print("stripe_floorplan: die %.2f x %.2f um, core %.2f x %.2f um, band %.1f to %.1f um, %d pins"
          % (die_width, die_height, width, height, first, first + slot_count * pitch, len(pins)))


if __name__ == "__main__":
    main()
