#!/usr/bin/env python3
# Flat timing across both levels

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
RESULTS = "build/flow/results/ihp-sg13g2"

CELL_LIBS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SDC = {"func": "flow/gundi_ecp/func.sdc", "shift": "flow/gundi_ecp/shift.sdc"}
# Setup and hold at both corners in both modes: the slow corner's hold is not implied by the fast one's, since the
# clock arrivals that the port budgets count from scale with the corner (run top-21 missed input hold at slow only)
SESSIONS = [(mode, corner, check) for mode in ("func", "shift") for corner in ("slow", "fast") for check in ("setup", "hold")]


class Failed(Exception):
    pass


def say(tool, message):
    sys.stdout.write("%s: %s\n" % (tool, message))
    sys.stdout.flush()


def corner_libs(corner):
    libs = [os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib", CELL_LIBS[corner])]
    for sram in SRAMS:
        libs.append(os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib", "%s_%s.lib" % (sram, SRAM_CORNERS[corner])))
    for lib in libs:
        if not os.path.exists(lib):
            raise Failed("missing Liberty view %s" % lib)
    return libs


def run_tool(command, env, log_path, tool):
    """Run a tool to its end with its log in a file; a non-zero exit or an error line fails."""
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=os.path.dirname(log_path))
    with open(log_path) as log:
        text = log.read()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR")) or " error:" in line]
    if result.returncode != 0 or errors:
        raise Failed("%s failed (exit %d), see %s: %s" % (tool, result.returncode, log_path, (errors or ["no error line"])[0]))
    return text


def add_view_arguments(parser):
    parser.add_argument("--stripe-odb", default=RESULTS + "/ecp_stripe/base/6_final.odb",
                        help="stripe database (default %(default)s)")
    parser.add_argument("--top-odb", default=RESULTS + "/gundi_ecp/base/6_final.odb",
                        help="top database (default %(default)s)")
    parser.add_argument("--stripe-netlist", help="stripe netlist to use instead of one written from --stripe-odb")
    parser.add_argument("--top-netlist", help="top netlist to use instead of one written from --top-odb")
    parser.add_argument("--stripe-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="stripe parasitics of one corner (slow, fast), given once for each corner")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="top parasitics of one corner (slow, fast), given once for each corner")
    parser.add_argument("--parasitics", choices=["auto", "estimate"], default="auto",
                        help="parasitics of a level given no files: auto estimates them from the placement of a "
                             "database that is not routed and fails on a routed one, estimate always estimates "
                             "(default %(default)s)")
    # Estimate the top's clock wires on Metal5, as its flow does, because global routing keeps them on Metal4 and
    # Metal5. The platform's generic clock resistance makes the 5 mm spine several times slower.
    parser.add_argument("--top-clock-layer", default="Metal5",
                        help="layer of the top's clock wires in placement estimates (default %(default)s)")
    parser.add_argument("--given-basis", choices=["extracted", "estimates"], default="extracted",
                        help="what parasitics given as files rest on (default %(default)s)")
    parser.add_argument("--threads", type=int, default=3, help="tool sessions at once (default %(default)s)")


DESIGNS = {"stripe": "ecp_stripe", "top": "gundi_ecp"}
CORNER_WORDS = ("slow", "typ", "fast")


def spef_design(path):
    """The design name in a SPEF file's header."""
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            found = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if found:
                return found.group(1)
            if number > 50 or line.startswith("*D_NET"):
                break
    raise Failed("%s has no *DESIGN line in its header" % path)


def spef_arguments(values, level, basis):
    """Map corner to file from CORNER=FILE arguments, one for each timed corner."""
    files = {}
    for value in values:
        corner, _, path = value.partition("=")
        if not path:
            raise Failed("--%s-spef %s names no corner; give CORNER=FILE for each of %s"
                         % (level, value, " and ".join(CELL_LIBS)))
        if corner not in CELL_LIBS:
            raise Failed("unknown corner %s in --%s-spef" % (corner, level))
        if corner in files:
            raise Failed("--%s-spef gives the %s corner twice" % (level, corner))
        files[corner] = os.path.abspath(path)
    if not files:
        return files
    lacking = [corner for corner in CELL_LIBS if corner not in files]
    if lacking:
        raise Failed("--%s-spef gives no file for the %s corner" % (level, " and ".join(lacking)))
    for corner, path in files.items():
        if not os.path.isfile(path):
            raise Failed("missing %s parasitics of the %s corner: %s" % (level, corner, path))
        words = set(re.split(r"[_.\-]", os.path.basename(path))) & set(CORNER_WORDS)
        if words and corner not in words:
            raise Failed("%s is named for the %s corner but given for the %s corner"
                         % (path, " and ".join(sorted(words)), corner))
        design = spef_design(path)
        if design != DESIGNS[level]:
            raise Failed("%s holds %s, not the %s %s" % (path, design, level, DESIGNS[level]))
    if basis == "extracted" and os.path.samefile(files["slow"], files["fast"]):
        raise Failed("--%s-spef gives the same extraction at both corners: %s" % (level, files["slow"]))
    return files


def export_level(level, odb, parasitics, folder, clock_layer=""):
    """Write a level's netlist, and its placement estimates where asked, from its database with OpenROAD."""
    if not os.path.exists(odb):
        raise Failed("missing %s database %s" % (level, odb))
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(folder, "parasitics.spef")
    if os.path.exists(spef):
        os.remove(spef)
    env = dict(os.environ, VIEWS_ODB=os.path.abspath(odb), VIEWS_OUT=folder, VIEWS_PARASITICS=parasitics,
               VIEWS_LIBS=" ".join(corner_libs("slow")), VIEWS_CLOCK_LAYER=clock_layer, FLOW_HOME=FLOW_HOME)
    say("views", "%s: writing the netlist%s from %s"
        % (level, "" if parasitics == "none" else " and placement estimates", odb))
    text = run_tool(["openroad", "-no_init", "-exit", os.path.join(SCRIPTS, "level_views.tcl")], env,
                    os.path.join(folder, "level_views.log"), "openroad on " + level)
    routed = int(text.split(" nets carry routed wires")[0].rsplit(" ", 1)[-1])
    say("views", "%s: %d routed nets" % (level, routed))
    if parasitics != "none" and not os.path.exists(spef):
        raise Failed("openroad wrote no placement estimates for %s, see %s" % (level, folder))
    return os.path.join(folder, "netlist.v"), spef, routed


def prepare_views(args, out):
    """Netlists and per-corner parasitics of both levels, and what the parasitics rest on."""
    views = {}
    basis = set()
    for level, odb, netlist, spef_values in (("stripe", args.stripe_odb, args.stripe_netlist, args.stripe_spef),
                                             ("top", args.top_odb, args.top_netlist, args.top_spef)):
        given = spef_arguments(spef_values, level, args.given_basis)
        given_basis = ("extracted parasitics given as files" if args.given_basis == "extracted"
                       else "placement estimates")
        if netlist:
            if not given:
                raise Failed("a given %s netlist needs --%s-spef for both corners" % (level, level))
            if not os.path.exists(netlist):
                raise Failed("missing %s netlist %s" % (level, netlist))
            views[level] = {"netlist": os.path.abspath(netlist), "spef": given, "source": netlist}
            basis.add(given_basis)
            continue
        if given:
            # Refuse parasitics older than the database, which belong to an earlier layout
            for corner, path in given.items():
                if os.path.exists(odb) and os.path.getmtime(path) < os.path.getmtime(odb):
                    raise Failed("%s parasitics of the %s corner %s are older than %s"
                                 % (level, corner, path, odb))
            written, _, routed = export_level(level, odb, "none", os.path.join(out, level))
            views[level] = {"netlist": written, "spef": given, "source": odb, "routed_nets": routed}
            basis.add(given_basis)
            continue
        clock_layer = args.top_clock_layer if level == "top" else ""
        written, spef, routed = export_level(level, odb, args.parasitics, os.path.join(out, level), clock_layer)
        views[level] = {"netlist": written, "spef": {corner: spef for corner in CELL_LIBS}, "source": odb,
                        "routed_nets": routed}
        basis.add("placement estimates")
        if clock_layer:
            say("views", "%s: clock wires estimated on %s" % (level, clock_layer))
    for level, view in views.items():
        for corner in CELL_LIBS:
            say("views", "%s parasitics at the %s corner: %s" % (level, corner, shown(view["spef"][corner])))
    return views, basis


def shown(path):
    """A path relative to the project's root where it lies inside it."""
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def parasitics_table(views):
    """Rows of level, corner and parasitics file, for the printed results."""
    return [[level, corner, shown(view["spef"][corner])] for level, view in views.items() for corner in CELL_LIBS]


def session_env(views, mode, corner, folder, extra=None):
    env = dict(os.environ)
    env.pop("FLOW_SCAN_ENABLE_FREE", None)
    env.update({
        "FLAT_LIBS": " ".join(corner_libs(corner)),
        "FLAT_STRIPE_NETLIST": views["stripe"]["netlist"],
        "FLAT_TOP_NETLIST": views["top"]["netlist"],
        "FLAT_STRIPE_SPEF": views["stripe"]["spef"][corner],
        "FLAT_TOP_SPEF": views["top"]["spef"][corner],
        "FLAT_ROOT": ROOT,
        "FLAT_SDC": SDC[mode],
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": folder,
    })
    env.update(extra or {})
    return env


def read_summary(path):
    rows = []
    with open(path) as summary:
        for line in summary:
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def run_session(views, mode, corner, check, out):
    folder = os.path.join(out, "%s_%s_%s" % (mode, corner, check))
    os.makedirs(folder, exist_ok=True)
    summary = os.path.join(folder, "summary.tsv")
    if os.path.exists(summary):
        os.remove(summary)
    say("flat_timing", "%s mode, %s corner, %s: started" % (mode, corner, check))
    run_tool(["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "flat_timing.tcl")],
             session_env(views, mode, corner, folder, {"FLAT_CHECK": check}), os.path.join(folder, "sta.log"), "sta")
    if not os.path.exists(summary):
        raise Failed("sta wrote no summary in %s" % folder)
    rows = read_summary(summary)
    say("flat_timing", "%s mode, %s corner, %s: finished" % (mode, corner, check))
    return {"mode": mode, "corner": corner, "check": check, "folder": folder, "rows": rows}


def table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in [headers] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


BUS_PORTS = [("lane_", "event lanes"), ("cfg_w_req_", "configuration request"), ("cfg_e_req_", "configuration request"),
             ("cfg_w_rsp_", "configuration response"), ("cfg_e_rsp_", "configuration response"), ("halo_", "halo"),
             ("rst_n", "core reset"), ("scan_en", "scan_en"), ("clk", "clock")]


def bus_layers(views, folder):
    """Routing layers of the top nets that reach each bus's stripe pins, where the top is routed."""
    layers_path = os.path.join(os.path.dirname(views["top"]["netlist"]), "net_layers.tsv")
    nets_path = os.path.join(folder, "bus_nets.txt")
    if not views["top"].get("routed_nets") or not os.path.exists(layers_path) or not os.path.exists(nets_path):
        return {}
    with open(layers_path) as listing:
        net_layers = dict(line.rstrip("\n").split("\t") for line in listing if "\t" in line)
    found = {}
    with open(nets_path) as listing:
        for line in listing:
            pin, net = line.rstrip("\n").split("\t")
            port = pin.split("/", 1)[1]
            bus = next((name for prefix, name in BUS_PORTS if port.startswith(prefix)), None)
            if bus and net in net_layers and net_layers[net]:
                found.setdefault(bus, set()).update(net_layers[net].split(","))
    return {bus: sorted(layers) for bus, layers in found.items()}


def main():
    parser = argparse.ArgumentParser(description="Time gundi_ecp flat with its four stripes, per mode and corner.")
    add_view_arguments(parser)
    parser.add_argument("--modes", default="func,shift", help="modes to time (default %(default)s)")
    parser.add_argument("--min-slack", type=float, default=0.0,
                        help="least setup and hold slack that passes, in ns (default %(default)s)")
    parser.add_argument("--min-setup-slack", type=float, help="least setup slack that passes, in ns (default --min-slack)")
    parser.add_argument("--min-hold-slack", type=float, help="least hold slack that passes, in ns (default --min-slack)")
    parser.add_argument("--require-extracted", action="store_true", help="fail a run that rests on placement estimates")
    parser.add_argument("--out", default="build/timing/flat", help="output folder (default %(default)s)")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    failures = []
    try:
        views, basis = prepare_views(args, out)
        modes = args.modes.split(",")
        unknown = [mode for mode in modes if mode not in SDC]
        if unknown:
            raise Failed("unknown mode %s" % ", ".join(unknown))
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            jobs = [pool.submit(run_session, views, mode, corner, check, out)
                    for mode, corner, check in SESSIONS if mode in modes]
            results = [job.result() for job in jobs]
    except Failed as error:
        say("flat_timing", "error: %s" % error)
        print("FAIL flat_timing", flush=True)
        sys.exit(1)

    # Collect slack, buses and annotation from every session
    estimated = "placement estimates" in basis
    label = " and ".join(sorted(basis))
    slack_rows = []
    bus_rows = []
    report = {"parasitics": label, "estimated": estimated, "min_slack_ns": args.min_slack,
              "inputs": {level: view["source"] for level, view in views.items()},
              "spef": {level: view["spef"] for level, view in views.items()}, "sessions": []}
    for result in results:
        rows = result["rows"]
        name = "%s/%s/%s" % (result["mode"], result["corner"], result["check"])
        read = {row[1]: row[2] for row in rows if row[0] == "parasitics" and len(row) == 3}
        for level, view in views.items():
            if read.get(level) != view["spef"][result["corner"]]:
                failures.append("%s: sta read %s parasitics %s, not %s"
                                % (name, level, read.get(level), view["spef"][result["corner"]]))
        slack = next((row for row in rows if row[0] == "slack"), None)
        annotation = next((row for row in rows if row[0] == "annotation"), None)
        if slack is None or annotation is None:
            failures.append("%s: the summary lacks slack or annotation" % name)
            continue
        worst, total, failing = float(slack[2]), float(slack[3]), int(slack[4])
        slack_rows.append([result["mode"], result["corner"], result["check"], "%.3f" % worst, "%.3f" % total, failing])
        bound = args.min_setup_slack if result["check"] == "setup" else args.min_hold_slack
        bound = args.min_slack if bound is None else bound
        if worst < bound:
            failures.append("%s worst slack %.3f ns is below %.3f ns" % (name, worst, bound))
        if int(annotation[1]):
            failures.append("%s: %s loaded nets have no parasitics (%s)" % (name, annotation[1], annotation[2]))
        loose = next((row for row in rows if row[0] == "unconstrained"), None)
        if loose is None:
            failures.append("%s: the summary lacks the unconstrained endpoints" % name)
        elif int(loose[1]):
            say("flat_timing", "%s: %s unconstrained endpoints (%s)" % (name, loose[1], ", ".join(loose[3:6])))
            if int(loose[2]):
                failures.append("%s: %s stripe endpoints are unconstrained (%s)" % (name, loose[2], ", ".join(loose[3:6])))
        buses = []
        for row in rows:
            if row[0] == "bus":
                if row[3] == "untimed":
                    failures.append("%s: bus %s hop %s has no timed path" % (name, row[1], row[2]))
                buses.append({"bus": row[1], "hop": row[2], "slack_ns": None if row[3] == "untimed" else float(row[3]),
                              "start": row[4], "end": row[5], "repeaters": int(row[6])})
                bus_rows.append([result["mode"], result["check"], row[1], row[2], row[3], row[6], row[4], row[5]])
        paths = sorted(({"slack_ns": float(row[1]), "end": row[2], "start": row[3]} for row in rows if row[0] == "path"),
                       key=lambda path: path["slack_ns"])[:5]
        arrivals = [{"net": row[1], "pin": row[2], "arrival_ns": float(row[3]), "slew_ns": float(row[4])}
                    for row in rows if row[0] == "arrival"]
        report["sessions"].append({"mode": result["mode"], "corner": result["corner"], "check": result["check"],
                                   "worst_ns": worst, "total_ns": total, "failing_endpoints": failing,
                                   "worst_paths": paths, "buses": buses, "arrivals": arrivals,
                                   "folder": result["folder"]})

    # Print the results
    print()
    print("Parasitics: %s%s" % (label, " (an estimate, not a sign-off result)" if estimated else ""))
    print(table(["level", "corner", "parasitics"], parasitics_table(views)))
    print()
    print(table(["mode", "corner", "check", "WNS ns", "TNS ns", "failing"], slack_rows))
    print()
    for session in report["sessions"]:
        print("Worst paths, %s mode, %s corner, %s:" % (session["mode"], session["corner"], session["check"]))
        for path in session["worst_paths"]:
            print("  %8.3f  %s -> %s" % (path["slack_ns"], path["start"], path["end"]))
    print()
    print(table(["mode", "check", "bus", "hop", "slack ns", "repeaters", "from", "to"], bus_rows))
    for session in report["sessions"]:
        for arrival in session["arrivals"]:
            print("scan_en at %s: arrival %.3f ns, slew %.3f ns (%s corner)"
                  % (arrival["pin"], arrival["arrival_ns"], arrival["slew_ns"], session["corner"]))
    layers = bus_layers(views, report["sessions"][0]["folder"]) if report["sessions"] else {}
    report["bus_layers"] = layers
    print()
    if layers:
        for bus, names in sorted(layers.items()):
            print("top routing of %s: %s" % (bus, ", ".join(names)))
    else:
        print("top routing layers: the top database is not routed")
    with open(os.path.join(out, "flat_timing.json"), "w") as summary:
        json.dump(report, summary, indent=1)
    say("flat_timing", "results in %s" % os.path.join(out, "flat_timing.json"))

    if estimated and args.require_extracted:
        failures.append("the run rests on placement estimates and extracted parasitics are required")
    if failures:
        for failure in failures:
            say("flat_timing", "failed: " + failure)
        print("FAIL flat_timing", flush=True)
        sys.exit(1)
    print("PASS flat_timing%s" % (" (on placement estimates, not sign-off)" if estimated else ""), flush=True)


if __name__ == "__main__":
    # Count a summary that cannot be read as a failure, never as a pass
    try:
        main()
    except (ValueError, IndexError, KeyError, OSError) as error:
        say("flat_timing", "error: cannot read the results: %s" % error)
        print("FAIL flat_timing", flush=True)
        sys.exit(1)
