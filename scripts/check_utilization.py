#!/usr/bin/env python3
# Stripe utilization and channel widths

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

RESULTS = "build/flow/results/ihp-sg13g2"
WEST_UNITS = ("u_axi_slave", "u_cfg_master", "u_clock_divider", "u_core_reset_sync", "u_axi_reset_sync",
              "u_west_reset_release")
EAST_UNITS = ("u_lane_align", "u_fifo", "u_event_merger", "u_event_output", "u_status_block", "u_east_reset_release")


def say(message):
    print("check_utilization: " + message, flush=True)


def finish(failures):
    for failure in failures:
        say("failed: " + failure)
    print("FAIL check_utilization" if failures else "PASS check_utilization", flush=True)
    os._exit(1 if failures else 0)


def load(path):
    if not os.path.exists(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_filler(master):
    return master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def stripe_utilization(block):
    """Standard cells and macros over the core, fill left out."""
    core = block.getCoreArea()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_filler(master):
            continue
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        else:
            cells += area
    core_area = core.dx() * core.dy()
    scale = block.getDbUnitsPerMicron() ** 2
    return 100.0 * (cells + macros) / core_area, cells / scale, macros / scale, core_area / scale


def region_edges(block, stripes):
    """The east edge of the west region and the west edge of the east region, from the cells placed beside the stripes."""
    first = stripes[0].getBBox().xMin()
    last = stripes[-1].getBBox().xMax()
    west_edge = None
    east_edge = None
    stray = 0
    for inst in block.getInsts():
        if not inst.isPlaced() or is_filler(inst.getMaster()) or inst.getMaster().getName() == "ecp_stripe":
            continue
        box = inst.getBBox()
        if inst.getName().startswith(WEST_UNITS):
            if box.xMax() <= first:
                west_edge = box.xMax() if west_edge is None else max(west_edge, box.xMax())
            else:
                stray += 1
        elif inst.getName().startswith(EAST_UNITS):
            if box.xMin() >= last:
                east_edge = box.xMin() if east_edge is None else min(east_edge, box.xMin())
            else:
                stray += 1
    return west_edge, east_edge, stray


def check(args):
    failures = []

    # Measure the stripe against its starting utilization
    say("stripe database %s" % args.stripe_odb)
    stripe = load(args.stripe_odb)
    if stripe is None:
        failures.append("cannot read the stripe database %s" % args.stripe_odb)
        finish(failures)
    utilization, cells, macros, core = stripe_utilization(stripe)
    say("stripe core %.0f um2, cells %.0f um2, macros %.0f um2" % (core, cells, macros))

    # Measure the channels from the top's placement
    say("top database %s" % args.top_odb)
    top = load(args.top_odb)
    if top is None:
        failures.append("cannot read the top database %s" % args.top_odb)
        finish(failures)
    stripes = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "ecp_stripe"),
                     key=lambda inst: inst.getBBox().xMin())
    if [inst.getName() for inst in stripes] != ["u_stripe%d" % index for index in range(4)]:
        failures.append("the top does not hold u_stripe0 to u_stripe3 in a row (found %s)"
                        % ", ".join(inst.getName() for inst in stripes))
        finish(failures)

    # Check that the stripe database is the one that the top places
    master = stripes[0].getMaster()
    die = stripe.getDieArea()
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        failures.append("the top's ecp_stripe is %.2f x %.2f um but the stripe database is %.2f x %.2f um"
                        % (um(top, master.getWidth()), um(top, master.getHeight()), um(stripe, die.dx()), um(stripe, die.dy())))

    print()
    print("%-10s %-6s %8s %8s" % ("instance", "orient", "util %", "limit %"))
    for inst in stripes:
        print("%-10s %-6s %8.2f %8.2f" % (inst.getName(), inst.getOrient(), utilization, args.utilization_limit))
    if utilization > args.utilization_limit + args.utilization_tolerance:
        failures.append("stripe utilization %.2f%% is over %.2f%% (tolerance %.2f)"
                        % (utilization, args.utilization_limit, args.utilization_tolerance))

    west_edge, east_edge, stray = region_edges(top, stripes)
    if west_edge is None or east_edge is None:
        failures.append("no cells of the %s region were found beside the stripes" % ("west" if west_edge is None else "east"))
        finish(failures)
    channels = [("west region to u_stripe0", west_edge, stripes[0].getBBox().xMin())]
    for left, right in zip(stripes, stripes[1:]):
        channels.append(("%s to %s" % (left.getName(), right.getName()), left.getBBox().xMax(), right.getBBox().xMin()))
    channels.append(("u_stripe3 to east region", stripes[-1].getBBox().xMax(), east_edge))
    print()
    print("%-28s %10s %10s %9s %9s" % ("channel", "from um", "to um", "width um", "limit um"))
    for name, low, high in channels:
        width = um(top, high - low)
        print("%-28s %10.2f %10.2f %9.2f %9.2f" % (name, um(top, low), um(top, high), width, args.channel_limit))
        if width > args.channel_limit:
            failures.append("channel %s is %.2f um wide, over %.2f um" % (name, width, args.channel_limit))
        if width < 0:
            failures.append("channel %s is negative (%.2f um): a region overlaps a stripe" % (name, width))
    bottom = um(top, stripes[0].getBBox().yMin() - top.getCoreArea().yMin())
    print()
    say("bottom channel under the stripes is %.2f um" % bottom)
    if stray:
        say("%d cells of the west and east regions lie above, below or between the stripes, and are left out of the region edges" % stray)
    finish(failures)


def main():
    parser = argparse.ArgumentParser(description="Check stripe utilization and the channels between stripes and regions.")
    parser.add_argument("--stripe-odb", default=RESULTS + "/ecp_stripe/base/6_final.odb",
                        help="placed or final stripe database (default %(default)s)")
    parser.add_argument("--top-odb", default=RESULTS + "/gundi_ecp/base/6_final.odb",
                        help="placed or final top database (default %(default)s)")
    parser.add_argument("--utilization-limit", type=float, default=52.0,
                        help="starting utilization of a stripe in percent (default %(default)s)")
    parser.add_argument("--utilization-tolerance", type=float, default=0.0,
                        help="percentage points allowed above the limit (default %(default)s)")
    parser.add_argument("--channel-limit", type=float, default=30.0, help="widest channel in um (default %(default)s)")
    args = parser.parse_args()

    if odb is not None:
        check(args)
        return

    # Run again inside OpenROAD, which holds the odb module
    # OpenROAD's Python exits with 0 even after an exception, so only the closing verdict line counts.
    say("running under openroad -python")
    process = subprocess.Popen(["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    last = ""
    for line in process.stdout:
        print(line, end="", flush=True)
        if line.strip():
            last = line.strip()
    process.wait()
    if process.returncode != 0 or last != "PASS check_utilization":
        if not last.startswith("FAIL"):
            print("FAIL check_utilization", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
