# Top floorplan

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_tools as tools  # noqa: E402

MARGIN_X = 9.60
MARGIN_Y = 7.56

# Channels between the stripes and under them, and the least region widths
CHANNEL = 20.0
BOTTOM_CHANNEL = 30.0
TOP_CHANNEL = 10.0 + 3 * tools.ROW_HEIGHT
WEST_WIDTH = 120.0
# Least height of the band under each FIFO, which holds the logic at its pins
FIFO_BAND = 150.0
ROUTING_STRIP = 250.0
REGION_DENSITY = 0.5

SIDE_PITCH = 2 * tools.HORIZONTAL_TRACK

WEST_UNITS = ("u_axi_slave", "u_cfg_master", "u_clock_divider", "u_core_reset_sync", "u_axi_reset_sync",
              "u_west_reset_release")
WEST_PORTS = ("rst_n", "axi_rst_n", "scan_en", "scan_in", "axi_phase", "s_axi_")
EAST_PORTS = ("evt_", "scan_out")


def stripe_pins(block, master):
    """Centres of the stripe's pixel pins, in its own coordinates."""
    pins = {}
    for mterm in master.getMTerms():
        if not mterm.getName().startswith("pix_"):
            continue
        box = mterm.getBBox()
        pins[mterm.getName()] = tools.microns(block, (box.xMin() + box.xMax()) // 2)
    return pins


def side_pins(names, side, x, centre):
    ordered = sorted(names, key=tools.bus_key)
    y = tools.snap_down(centre - len(ordered) * SIDE_PITCH / 2, tools.HORIZONTAL_TRACK)
    pins = []
    for name in ordered:
        pins.append({"name": name, "side": side, "layer": "Metal3", "x": x, "y": y})
        y += SIDE_PITCH
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    halo_x = float(os.environ.get("MACRO_ROWS_HALO_X", "10"))
    halo_y = float(os.environ.get("MACRO_ROWS_HALO_Y", "10"))
    excluded = os.environ.get("SCAN_EXCLUDE", "").split()

    # Query the synthesized top
    db, block = tools.load_block(args.odb)
    summary = tools.cell_summary(db, block, excluded)
    tools.write_cell_report(summary)
    stripes = sorted((i for i in block.getInsts() if i.getMaster().getName() == "ecp_stripe"),
                     key=lambda i: i.getName())
    fifos = sorted((i for i in block.getInsts() if i.getMaster().isBlock() and i.getMaster().getName() != "ecp_stripe"),
                   key=lambda i: i.getName())
    if len(stripes) != 4 or len(fifos) != 4:
        sys.exit("top_floorplan: expected four stripes and four FIFOs, found %d and %d" % (len(stripes), len(fifos)))
    stripe_master = stripes[0].getMaster()
    stripe_width = tools.microns(block, stripe_master.getWidth())
    stripe_height = tools.microns(block, stripe_master.getHeight())
    fifo_width = tools.microns(block, fifos[0].getMaster().getWidth())
    fifo_height = tools.microns(block, fifos[0].getMaster().getHeight())
    print("top_floorplan: %d cells, %d flops, %.0f um2 of cells, stripe %.2f x %.2f um"
          % (summary["instances"], summary["flops"], summary["cell_area_um2"], stripe_width, stripe_height))

    # Share the cell area between the west and east regions
    growth = 1 + (summary["scan_growth_um2"] + summary["tie_growth_um2"]) / max(summary["cell_area_um2"], 1)
    west_area = 0.0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and inst.getName().startswith(WEST_UNITS):
            west_area += tools.master_area(block, inst.getMaster()) * growth
    east_area = summary["cell_area_um2"] * growth - west_area

    # Size the core around four stripes in a row, with a bottom channel and three rows above them for the
    # pixel ports' buffers, which would otherwise land in the regions at either end
    height = tools.snap_up(stripe_height + BOTTOM_CHANNEL + TOP_CHANNEL, tools.ROW_HEIGHT)
    west_width = tools.snap_up(max(WEST_WIDTH, west_area / REGION_DENSITY / height), tools.SITE_WIDTH)
    east_need = (4 * fifo_width * fifo_height + east_area / REGION_DENSITY) / height
    east_width = tools.snap_up(max(fifo_width + 2 * halo_x + ROUTING_STRIP, east_need), tools.SITE_WIDTH)
    core_x = MARGIN_X
    core_y = MARGIN_Y
    first_stripe = tools.snap_up(core_x + west_width + CHANNEL, tools.SITE_WIDTH)
    pitch = tools.snap_up(stripe_width + CHANNEL, tools.SITE_WIDTH)
    east_x = first_stripe + 3 * pitch + stripe_width + CHANNEL
    width = tools.snap_up(east_x + east_width - core_x, tools.SITE_WIDTH)
    stripe_y = tools.snap_down(core_y + height - stripe_height - TOP_CHANNEL, tools.ROW_HEIGHT)

    # Place the stripes in a row, all R0
    placements = []
    for index, inst in enumerate(stripes):
        placements.append({"role": "stripe%d" % index, "name": inst.getName(), "master": "ecp_stripe",
                           "orient": "R0", "x": first_stripe + index * pitch, "y": stripe_y,
                           "width": stripe_width, "height": stripe_height})

    # Stand the FIFOs in one column, all R0 with their pins on the bottom edge, each above a band of its own
    # The column stands at the east edge and leaves the routing strip on its west side, where the lanes from stripe 3
    # arrive, because the SRAMs block Metal1 to Metal4 and a lane that met the column had to go round it. Every net
    # to a FIFO's pins leaves its band through the band's west mouth. Facing pairs put two SRAMs' pins into one 90 um
    # band, and global routing overflowed at those mouths in every run; one SRAM to a band of about 200 um gives each
    # net over four times the mouth.
    fifo_x = tools.snap_down(core_x + width - halo_x - fifo_width, tools.SITE_WIDTH)
    band = tools.snap_down((height - 2 * halo_y - 4 * fifo_height) / 4, tools.ROW_HEIGHT)
    if band < FIFO_BAND:
        sys.exit("top_floorplan: bands of %.1f um under the FIFOs, less than %.1f um" % (band, FIFO_BAND))
    for index, inst in enumerate(fifos):
        y = tools.snap_up(core_y + halo_y + band + index * (fifo_height + band), tools.ROW_HEIGHT)
        placements.append({"role": "fifo%d" % index, "name": inst.getName(), "master": inst.getMaster().getName(),
                           "orient": "R0", "x": fifo_x, "y": y, "width": fifo_width, "height": fifo_height})

    # Put each stripe's pixel pins straight above its own, and the rest on the left and right edges
    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y
    port_types = tools.ports(block)
    pins = []
    inner = stripe_pins(block, stripe_master)
    for index, placement in enumerate(placements[:4]):
        prefix = "pix%d_" % index
        for name in port_types:
            if name.startswith(prefix):
                inner_name = "pix_" + name[len(prefix):]
                if inner_name not in inner:
                    sys.exit("top_floorplan: the stripe has no pin %s for %s" % (inner_name, name))
                pins.append({"name": name, "side": "north", "layer": "Metal2",
                             "x": placement["x"] + inner[inner_name], "y": die_height})
    west = [n for n in port_types if n.startswith(WEST_PORTS)]
    east = [n for n in port_types if n.startswith(EAST_PORTS)]
    pins += side_pins(west, "west", 0.0, die_height / 2)
    fifo_rows = [p for p in placements if p["role"].startswith("fifo")]
    east_centre = (fifo_rows[1]["y"] + fifo_height + fifo_rows[2]["y"]) / 2
    pins += side_pins(east, "east", die_width, east_centre)
    pins.append({"name": "clk", "side": "south", "layer": "Metal2",
                 "x": tools.snap_up(core_x + 10.0, tools.VERTICAL_TRACK), "y": 0.0})
    placed = {pin["name"] for pin in pins}
    missing = sorted(set(port_types) - placed)
    if missing:
        sys.exit("top_floorplan: no edge planned for %s" % ", ".join(missing))

    # Keep logic out of the bottom channel under the stripes, which holds the clock, reset and scan_en repeaters
    channel = (first_stripe, core_y, first_stripe + 3 * pitch + stripe_width, stripe_y - halo_y)

    out = tools.output_dir(args.out)
    die = (0.0, 0.0, die_width, die_height)
    core = (core_x, core_y, core_x + width, core_y + height)
    tools.write_outline(os.path.join(out, "outline.tcl"), die, core)
    tools.write_macros(os.path.join(out, "macros.tcl"), placements)
    with open(os.path.join(out, "macros.tcl"), "a") as macros:
        macros.write("\n# Bottom channel, for repeaters only\n")
        macros.write("create_blockage -soft -region {%.3f %.3f %.3f %.3f}\n" % channel)
    tools.write_pins(os.path.join(out, "pins.tcl"), pins)
    tools.write_plan(os.path.join(out, "plan.json"), {
        "level": "gundi_ecp",
        "die": die,
        "core": core,
        "summary": summary,
        "keepout_um": [halo_x, halo_y],
        "macros": placements,
        "bottom_channel": channel,
        "pins": pins,
        "regions": {"west": [core_x, core_x + west_width], "east": [east_x, core_x + width]},
    })
    print("top_floorplan: die %.2f x %.2f um, west region %.1f um, east region %.1f um, %d pins"
          % (die_width, die_height, west_width, east_width, len(pins)))


if __name__ == "__main__":
    main()
