#!/usr/bin/env python3
# Four-state output check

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
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def say(message):
    print("check_x: " + message, flush=True)


def finish(failures):
    if failures:
        for failure in failures:
            say("failed: " + failure)
        print("FAIL check_x", flush=True)
        sys.exit(1)
    print("PASS check_x", flush=True)
    sys.exit(0)


def main():
    parser = argparse.ArgumentParser(description="Run gundi_ecp in Icarus and look for unknown control outputs.")
    parser.add_argument("--case", default="edges", help="test case in tests/cases whose first frame is sent")
    parser.add_argument("--no-core-reset", action="store_true", help="never assert rst_n, to see the check fail")
    parser.add_argument("--design", default="designs/gundi_ecp.json", help="design file that names the RTL (default %(default)s)")
    parser.add_argument("--out", default="build/simcheck/xcheck", help="scratch folder (default %(default)s)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.isdir(os.path.join("tests/cases", args.case)):
        finish(["case tests/cases/%s is missing" % args.case])

    # Compile the RTL and bench with the kit's models
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    say(version)
    if " 13." not in version:
        finish(["this check is written for Icarus Verilog 13"])
    with open(args.design) as design:
        rtl = json.load(design)["files"]
    image = os.path.join(args.out, "xcheck_tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "xcheck_tb"] + rtl + ["tb/xcheck_tb.sv"]
    command += ["%s/%s.v" % (SRAM_MODELS, name) for name in MACROS] + ["%s/%s" % (SRAM_MODELS, name)
                                                                      for name in SRAM_CORES]
    command += ["-l", CELL_MODELS + "/sg13g2_stdcell.v", "-l", CELL_MODELS + "/sg13g2_udp.v"]
    say("compiling %d RTL files and tb/xcheck_tb.sv" % len(rtl))
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line]
        finish(["iverilog failed, see %s/compile.log" % args.out] + errors[:10])

    # Simulate
    plusargs = ["+case=" + args.case]
    if args.no_core_reset:
        plusargs.append("+no_core_reset")
    say("simulating case %s, frame 0 %s" % (args.case, " ".join(plusargs[1:])))
    lines = []
    with open(os.path.join(args.out, "simulate.log"), "w") as log:
        process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", image] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith(("xcheck_tb:", "UNKNOWN", "MISMATCH", "ERROR")):
                say(line.rstrip())
        process.wait()

    # Judge the run
    summary = next((line for line in lines if line.startswith("XCHECK ")), None)
    if process.returncode != 0 or summary is None:
        finish(["the simulation did not finish, see %s/simulate.log" % args.out])
    figures = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", summary)}
    say("%d output samples, %d unknown; %d beats (%d events), %d unlike the model; %d AXI accesses" %
        (figures["checks"], figures["unknowns"], figures["beats"], figures["events"], figures["mismatches"],
         figures["accesses"]))
    failures = []
    if figures["unknowns"]:
        failures.append("%d samples with an unknown output" % figures["unknowns"])
    if figures["events"] == 0:
        failures.append("no event left the design, so evt_data was never checked")
    if figures["mismatches"]:
        failures.append("%d beats differ from tests/cases/%s/expected.hex" % (figures["mismatches"], args.case))
    if figures["errors"]:
        failures.append("the bench reported %d errors, see %s/simulate.log" % (figures["errors"], args.out))
    if figures["accesses"] == 0:
        failures.append("no AXI access completed")
    finish(failures)


if __name__ == "__main__":
    main()
