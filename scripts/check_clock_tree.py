#!/usr/bin/env python3
# Flat clock insertion delay and skew

import argparse
import concurrent.futures
import os
import sys

from flat_timing import ROOT, SCRIPTS, Failed, add_view_arguments, parasitics_table, prepare_views, read_summary, \
    run_tool, say, session_env, table

WEST_UNITS = ("u_axi_slave", "u_cfg_master", "u_clock_divider", "u_core_reset_sync", "u_axi_reset_sync",
              "u_west_reset_release")


def region(pin):
    name = pin.split("/", 1)[0]
    if name.startswith("u_stripe"):
        return name
    return "west region" if name.startswith(WEST_UNITS) else "east region"


def run_corner(views, corner, out):
    folder = os.path.join(out, corner)
    os.makedirs(folder, exist_ok=True)
    summary = os.path.join(folder, "summary.tsv")
    if os.path.exists(summary):
        os.remove(summary)
    say("check_clock_tree", "%s corner: started" % corner)
    run_tool(["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "clock_tree.tcl")],
             session_env(views, "func", corner, folder), os.path.join(folder, "sta.log"), "sta")
    if not os.path.exists(summary):
        raise Failed("sta wrote no summary in %s" % folder)
    say("check_clock_tree", "%s corner: finished" % corner)
    return corner, read_summary(summary)


def is_time(text):
    try:
        return abs(float(text)) < 1e6
    except ValueError:
        return False


def latency(early, late):
    """Midway between the early and late arrival, so that the derates do not count as skew."""
    return (float(early) + float(late)) / 2


def main():
    parser = argparse.ArgumentParser(description="Measure insertion delay and skew over every register of both levels.")
    add_view_arguments(parser)
    parser.add_argument("--latency-limit", type=float, default=5.1, help="insertion delay limit in ns (default %(default)s)")
    parser.add_argument("--skew-limit", type=float, default=0.7, help="skew limit in ns (default %(default)s)")
    parser.add_argument("--fast-skew-limit", type=float, help="skew limit at the fast corner in ns (default --skew-limit)")
    parser.add_argument("--stripe-skew-limit", type=float,
                        help="skew limit inside each stripe at the slow corner in ns (default none)")
    parser.add_argument("--out", default="build/timing/clock_tree", help="output folder (default %(default)s)")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    failures = []
    try:
        views, basis = prepare_views(args, out)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(2, args.threads))) as pool:
            results = [job.result() for job in [pool.submit(run_corner, views, corner, out) for corner in ("slow", "fast")]]
    except Failed as error:
        say("check_clock_tree", "error: %s" % error)
        print("FAIL check_clock_tree", flush=True)
        sys.exit(1)

    estimated = "placement estimates" in basis
    print()
    print("Parasitics: %s%s" % (" and ".join(sorted(basis)), " (an estimate, not a sign-off result)" if estimated else ""))
    print(table(["level", "corner", "parasitics"], parasitics_table(views)))
    for corner, rows in results:
        annotation = next((row for row in rows if row[0] == "annotation"), None)
        if annotation is None or int(annotation[1]):
            failures.append("%s corner: loaded nets without parasitics (%s)" % (corner, annotation[1:] if annotation else "no count"))

        # Split the sinks into registers and macros, and collect pins without a clock
        registers = []
        macros = []
        unclocked = []
        for row in rows:
            if row[0] not in ("register", "macro"):
                continue
            kind, pin, master, clocks, early, late = row
            if not clocks or not is_time(early) or not is_time(late):
                unclocked.append(pin)
                continue
            entry = (pin, master, clocks, latency(early, late), float(late))
            (registers if kind == "register" else macros).append(entry)
        if unclocked:
            failures.append("%s corner: %d clock pins see no clock arrival (first %s)" % (corner, len(unclocked), unclocked[0]))
        if not registers:
            failures.append("%s corner: no registers found" % corner)
            continue

        # Write every register's latency from clk
        with open(os.path.join(out, "latency_%s.tsv" % corner), "w") as listing:
            listing.write("pin\tcell\tclock\tlatency_ns\tlate_ns\n")
            for pin, master, clocks, value, late in sorted(registers + macros):
                listing.write("%s\t%s\t%s\t%.4f\t%.4f\n" % (pin, master, clocks, value, late))

        # Report insertion delay and skew, over all and by region
        values = [entry[3] for entry in registers]
        insertion = max(values)
        skew = max(values) - min(values)
        earliest = min(registers, key=lambda entry: entry[3])
        latest = max(registers, key=lambda entry: entry[3])
        print()
        print("%s corner: %d registers, insertion delay %.3f ns (limit %.2f), skew %.3f ns (limit %.2f)"
              % (corner, len(registers), insertion, args.latency_limit, skew,
                 args.fast_skew_limit if corner == "fast" and args.fast_skew_limit is not None else args.skew_limit))
        print("  earliest %.3f ns at %s" % (earliest[3], earliest[0]))
        print("  latest   %.3f ns at %s" % (latest[3], latest[0]))
        rows_by_region = []
        for name in sorted({region(entry[0]) for entry in registers}):
            part = [entry[3] for entry in registers if region(entry[0]) == name]
            rows_by_region.append([name, len(part), "%.3f" % min(part), "%.3f" % max(part), "%.3f" % (max(part) - min(part))])
        print(table(["region", "registers", "min ns", "max ns", "skew ns"], rows_by_region))
        branches = [row for row in rows if row[0] == "branch"]
        for row in branches:
            print("  clock at %s: %.3f ns" % (row[1], latency(row[4], row[5])))
        print("  macro clock pins (not counted in skew):")
        for pin, master, clocks, value, late in sorted(macros):
            print("    %-48s %-32s %.3f ns" % (pin, master, value))
        if insertion > args.latency_limit:
            failures.append("%s corner: insertion delay %.3f ns over %.2f ns at %s"
                            % (corner, insertion, args.latency_limit, latest[0]))
        skew_limit = args.fast_skew_limit if corner == "fast" and args.fast_skew_limit is not None else args.skew_limit
        if skew > skew_limit:
            failures.append("%s corner: skew %.3f ns over %.2f ns (%s to %s)"
                            % (corner, skew, skew_limit, earliest[0], latest[0]))
        if corner == "slow" and args.stripe_skew_limit is not None:
            for row in rows_by_region:
                if row[0].startswith("u_stripe") and float(row[4]) > args.stripe_skew_limit:
                    failures.append("%s corner: skew inside %s %s ns over %.2f ns" % (corner, row[0], row[4], args.stripe_skew_limit))
    say("check_clock_tree", "latencies in %s/latency_CORNER.tsv" % out)

    if failures:
        for failure in failures:
            say("check_clock_tree", "failed: " + failure)
        print("FAIL check_clock_tree", flush=True)
        sys.exit(1)
    print("PASS check_clock_tree%s" % (" (on placement estimates, not sign-off)" if estimated else ""), flush=True)


if __name__ == "__main__":
    # Count a summary that cannot be read as a failure, never as a pass
    try:
        main()
    except (ValueError, IndexError, KeyError, OSError) as error:
        say("check_clock_tree", "error: cannot read the results: %s" % error)
        print("FAIL check_clock_tree", flush=True)
        sys.exit(1)
