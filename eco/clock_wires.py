# Functional ECO: compare the clock nets' wires of the ECO database with those of its start
#
# Usage: openroad -python -no_splash -exit eco/clock_wires.py START.odb ECO.odb
# Reads both databases and compares, for every net whose signal type is CLOCK, its raw wire encoding (each opcode
# and its datum) and its length. Prints one line for each clock net whose wire differs, then a summary; exits 1 when
# any clock net's wire differs, or when a clock net of the start is missing from the ECO database, and 2 when no
# clock net is found.

import sys

import odb


def clock_wires(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    wires = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        wire = net.getWire()
        if wire is None:
            wires[net.getName()] = ((), 0.0)
            continue
        code = tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))
        wires[net.getName()] = (code, wire.getLength() / units)
    return wires


def main():
    if len(sys.argv) != 3:
        print("usage: clock_wires.py START.odb ECO.odb")
        sys.exit(2)
    start = clock_wires(sys.argv[1])
    eco = clock_wires(sys.argv[2])
    if not start:
        print("clock_wires: no clock net in the start database")
        sys.exit(2)
    changed = 0
    for name in sorted(start):
        if name not in eco:
            print(f"clock_wires: {name} is missing from the ECO database")
            changed += 1
            continue
        if start[name][0] != eco[name][0]:
            print(f"clock_wires: {name} rerouted, {start[name][1]:.2f} um before and {eco[name][1]:.2f} um after")
            changed += 1
    print(f"clock_wires: {changed} of {len(start)} clock nets differ from the start")
    sys.exit(1 if changed else 0)


main()
