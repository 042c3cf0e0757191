# RTL files of one level

import argparse
import os
import re

INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*\))?\s+\w+(?:\s*\[[^]]*\])?\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--block", action="append", default=[], help="a hardened module, read from its views")
    args = parser.parse_args()

    # Walk the instances from the top, one module per file, and stop at hardened blocks
    files = [os.path.join(args.rtl, "ecp_pkg.sv")]
    pending = [args.top]
    seen = set(pending)
    while pending:
        module = pending.pop(0)
        path = os.path.join(args.rtl, module + ".sv")
        files.append(path)
        with open(path) as source:
            text = source.read()
        for name in INSTANCE.findall(text):
            if name in seen or name in args.block or not os.path.exists(os.path.join(args.rtl, name + ".sv")):
                continue
            seen.add(name)
            pending.append(name)
    print(" ".join(files))


main()
