#!/usr/bin/env python3
# Event lane and halo latency

import argparse
import json
import os
import re
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = PDK_ROOT + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = PDK_ROOT + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
STRIPES = 4
LINKS = ["stripe 0 to 1", "stripe 1 to 2", "stripe 2 to 3", "stripe 1 to 0", "stripe 2 to 1", "stripe 3 to 2"]


def say(message):
    print("check_latency: " + message, flush=True)


def finish(failures):
    if failures:
        for failure in failures:
            say("failed: " + failure)
        print("FAIL check_latency", flush=True)
        sys.exit(1)
    print("PASS check_latency", flush=True)
    sys.exit(0)


def histogram(text):
    return {int(latency): int(count) for latency, count in re.findall(r"(\d+):(\d+)", text)}


def spread(seen):
    return ", ".join("%d cycles x %d" % (latency, count) for latency, count in sorted(seen.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Measure the event lane and halo latencies of gundi_ecp in simulation.")
    parser.add_argument("--case", default="edges", help="test case in tests/cases (default %(default)s)")
    parser.add_argument("--event-limit", type=int, default=5,
                        help="cycles allowed from event output register to merger input register (default %(default)s)")
    parser.add_argument("--halo-limit", type=int, default=3,
                        help="cycles allowed from a halo load to the neighbour's input register (default %(default)s)")
    parser.add_argument("--design", default="designs/gundi_ecp.json", help="design file that names the RTL (default %(default)s)")
    parser.add_argument("--out", default="build/simcheck/latency", help="scratch folder (default %(default)s)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.isdir(os.path.join("tests/cases", args.case)):
        say("no case tests/cases/%s" % args.case)
        finish(["case %s is missing" % args.case])

    # Build the probe bench with Verilator
    with open(args.design) as design:
        rtl = json.load(design)["files"]
    macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
    sources = rtl + ["tb/latency_tb.sv"] + ["%s/%s.v" % (SRAM_MODELS, name) for name in macros]
    sources += ["%s/%s" % (SRAM_MODELS, name) for name in SRAM_CORES]
    objects = os.path.join(args.out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", "latency_tb", "--Mdir", objects, "-o", "latency_tb"] + sources
    command += ["-v", CELL_MODELS + "/sg13g2_stdcell.v", "-v", CELL_MODELS + "/sg13g2_udp.v"]
    say("building tb/latency_tb.sv with the RTL of %s and the kit's SRAM and cell models" % args.design)
    with open(os.path.join(args.out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        finish(["verilator build failed, see %s/build.log" % args.out])

    # Run the case
    say("running case %s" % args.case)
    lines = []
    with open(os.path.join(args.out, "run.log"), "w") as log:
        process = subprocess.Popen(["stdbuf", "-oL", os.path.join(objects, "latency_tb"), "+case=" + args.case],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith(("latency_tb:", "ERROR")):
                say(line.rstrip())
        process.wait()

    failures = ["bench: " + line for line in lines if line.startswith("ERROR")]
    if process.returncode != 0 or not any(line.startswith("latency_tb: done") for line in lines):
        failures.append("the bench did not finish, see %s/run.log" % args.out)
        finish(failures)

    events = {}
    halos = {}
    for line in lines:
        match = re.match(r"EVENT stripe (\d+) (\w+)(.*)", line)
        if match:
            events.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3)
        match = re.match(r"HALO link (\d+) (\w+)(.*)", line)
        if match:
            halos.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3)

    # Check the event lanes
    say("event output register to merger input register (limit %d, equal for every stripe):" % args.event_limit)
    empty_latencies = set()
    for stripe in range(STRIPES):
        figures = events.get(stripe, {})
        every = histogram(figures.get("all", ""))
        empty = histogram(figures.get("fifo_empty", ""))
        say("  stripe %d: FIFO empty %s; every word %s" % (stripe, spread(empty), spread(every)))
        if not empty:
            failures.append("stripe %d sent no word while its FIFO was empty" % stripe)
        if max(every, default=0) > args.event_limit:
            failures.append("stripe %d took %d cycles" % (stripe, max(every)))
        if int(figures.get("unmatched", "0")) != 0:
            failures.append("stripe %d has words that never reached the merger input" % stripe)
        empty_latencies |= set(empty)
    if len(empty_latencies) > 1:
        failures.append("latencies with the FIFO empty differ: %s" % sorted(empty_latencies))

    # Check the halo links
    # Count the cycle in which the sender loads its output register, so a value registered at the sender and
    # taken by the receiver at the next edge counts 2 cycles.
    say("halo load at the sender to the neighbour's input register (limit %d):" % args.halo_limit)
    for link, name in enumerate(LINKS):
        figures = halos.get(link, {})
        for kind in ("value", "candidate"):
            seen = {latency + 1: count for latency, count in histogram(figures.get(kind, "")).items()}
            say("  %s %ss: %s" % (name, kind, spread(seen)))
            if not seen:
                failures.append("%s carried no %s" % (name, kind))
            elif max(seen) > args.halo_limit:
                failures.append("%s %s took %d cycles" % (name, kind, max(seen)))
        if int(figures.get("unmatched", "0")) != 0:
            failures.append("%s has items that never arrived" % name)

    if not failures:
        say("events %s cycles in every stripe, halo at most %d cycles" %
            ("/".join(map(str, sorted(empty_latencies))), max(
                max(histogram(figures.get(kind, "")), default=0) + 1
                for figures in halos.values() for kind in ("value", "candidate"))))
    finish(failures)


if __name__ == "__main__":
    main()
