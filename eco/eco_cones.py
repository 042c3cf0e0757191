#!/usr/bin/env python3
# Changed registers and their fan-in cones

import argparse
import json
import pathlib
import re
import subprocess
import sys

functions = {}
CELL_LIBRARY = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def log(text):
    print(f"eco_cones: {text}", flush=True)


def run_yosys(script, log_path):
    with open(log_path, "w") as output:
        result = subprocess.run(["yosys", "-q", "-l", str(log_path) + ".full", "-p", script], stdout=output,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"eco_cones: yosys failed, see {log_path}")


def library_cells(path):
    # Name every cell of the library that stores state, with the direction of each pin
    text = pathlib.Path(path).read_text()
    sequential = set()
    directions = {}
    global functions
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            sequential.add(name)
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            pins[pin.group(1)] = direction.group(1)
            function = re.match(r"(?:[^{}]|\{[^{}]*\})*?function\s*:\s*\"([^\"]*)\"", chunk)
            if direction.group(1) == "output" and function and name not in sequential:
                functions[(name, pin.group(1))] = function.group(1)
        directions[name] = pins
    return sequential, directions


def flatten(netlist, libraries, work, stem):
    # Flatten the synthesised netlist with every cell and macro as a black box
    reads = "\n".join(f"read_liberty -lib {library}" for library in libraries)
    script = f"""
{reads}
read_verilog {netlist}
hierarchy -top gundi_ecp
setattr -mod -unset keep_hierarchy *
scratchpad -set flatten.separator /
flatten
opt_clean -purge
write_json {work}/{stem}.json
"""
    run_yosys(script, work / f"{stem}_flatten.log")
    return json.loads((work / f"{stem}.json").read_text())["modules"]["gundi_ecp"]


class Netlist:
    def __init__(self, module, sequential, directions):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.driver = {}
        self.leaf = {}
        self.sink = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = f"port:{name}" if len(port["bits"]) == 1 else f"port:{name}[{index}]"
                if port["direction"] == "input":
                    self.leaf[bit] = label
                else:
                    self.sink[label] = bit
        self.logic = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            pins = directions.get(kind)
            cut = kind in sequential or pins is None
            if pins is None:
                pins = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = pins.get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: no direction for pin {pin} of {kind} ({name})")
                for index, bit in enumerate(bits):
                    label = f"{name}/{pin}" if len(bits) == 1 else f"{name}/{pin}[{index}]"
                    if direction == "output":
                        if cut:
                            self.leaf[bit] = label
                        else:
                            self.driver[bit] = (name, pin)
                    elif cut:
                        self.sink[label] = bit
            if not cut:
                self.logic[name] = cell

    def cone(self, bits):
        # Collect the logic cells behind the given bits, back to leaves
        cells = set()
        pending = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.leaf:
                continue
            if bit not in self.driver:
                sys.exit(f"eco_cones: net {self.names.get(bit, bit)} has no driver")
            name, _ = self.driver[bit]
            if name in cells:
                continue
            cells.add(name)
            for pin, pin_bits in self.cells[name]["connections"].items():
                if (name, pin) == self.driver.get(pin_bits[0]):
                    continue
                pending.extend(b for b in pin_bits if isinstance(b, int))
        return cells


def verilog_name(text):
    return "\\" + text + " "


def write_cut(netlist, prefix, leaves, sinks, path):
    # Write the logic between the cut points as one module with the cut points as its ports
    def net(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit == "x" or bit == "z":
            return "1'bx"
        if bit in netlist.leaf:
            return verilog_name(netlist.leaf[bit])
        return f"{prefix}_{bit}"

    lines = [f"module cut ("]
    lines.append(",\n".join(f"  {verilog_name(label)}" for label in sorted(leaves) + sorted(sinks)))
    lines.append(");")
    for label in sorted(leaves):
        lines.append(f"  input {verilog_name(label)};")
    for label in sorted(sinks):
        lines.append(f"  output {verilog_name(label)};")
    internal = set()
    for cell in netlist.logic.values():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int) and bit not in netlist.leaf:
                    internal.add(bit)
    for bit in sorted(internal):
        lines.append(f"  wire {prefix}_{bit};")
    for label in sorted(sinks):
        lines.append(f"  assign {verilog_name(label)} = {net(netlist.sink[label])};")
    for name, cell in sorted(netlist.logic.items()):
        pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"  {cell['type']} {verilog_name(prefix + '/' + name)} ({pins});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def python_function(text):
    # Turn a Liberty function into a Python expression on integers used as bit vectors
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", expression))
    return compile(expression, text, "eval")


def simulate(netlist, leaf_values, mask):
    # Evaluate every logic cell once, in an order in which its inputs come first
    values = {"0": 0, "1": mask, "x": 0, "z": 0}
    for bit, label in netlist.leaf.items():
        values[bit] = leaf_values[label]
    waiting = {}
    readers = {}
    ready = []
    for name, cell in netlist.logic.items():
        inputs = set()
        for pin, bits in cell["connections"].items():
            if netlist.driver.get(bits[0]) == (name, pin):
                continue
            if isinstance(bits[0], int) and bits[0] not in netlist.leaf:
                inputs.add(bits[0])
        waiting[name] = len(inputs)
        for bit in inputs:
            readers.setdefault(bit, []).append(name)
        if not inputs:
            ready.append(name)
    compiled = {}
    while ready:
        name = ready.pop()
        cell = netlist.logic[name]
        pins = {pin: values[bits[0]] for pin, bits in cell["connections"].items()
                if netlist.driver.get(bits[0]) != (name, pin)}
        for pin, bits in cell["connections"].items():
            if netlist.driver.get(bits[0]) != (name, pin):
                continue
            key = (cell["type"], pin)
            if key not in functions:
                sys.exit(f"eco_cones: no function for {key}")
            if key not in compiled:
                compiled[key] = python_function(functions[key])
            values[bits[0]] = eval(compiled[key], {}, {"v": pins, "mask": mask}) & mask
            for reader in readers.get(bits[0], []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        sys.exit(f"eco_cones: {len(stuck)} cells in a loop or undriven, such as {stuck[0]}")
    return values


def sat_check(old, new, pairs, library, work, stem):
    # Check pairs of a released and a patched net for equality by SAT, one pair an output, and return the equal ones
    # ABC stops at a pair that differs in phase alone before it checks the others, so such a pair is dropped and
    # the check runs again.
    pairs = list(pairs)
    dropped = 0
    while True:
        result = sat_round(old, new, pairs, library, work, stem)
        trivial = re.search(r"Output (\d+) trivially differs", result)
        if not trivial:
            break
        del pairs[int(trivial.group(1))]
        dropped += 1
        if dropped > 20:
            sys.exit(f"eco_cones: over 20 pairs differ in phase alone, see {work}/{stem}_cec.log")
    summary = re.search(r"UNSAT =\s*(\d+)\.\s*SAT =\s*(\d+)\.\s*UNDEC =\s*(\d+)", result)
    if not summary:
        sys.exit(f"eco_cones: ABC printed no summary, see {work}/{stem}_cec.log")
    unsat, sat, undecided = (int(value) for value in summary.groups())
    differ = {int(match.group(1)) for match in re.finditer(r"Output (\d+) is (?:SAT|UNDEC)", result)}
    if len(differ) != sat + undecided or unsat + sat + undecided != len(pairs):
        sys.exit(f"eco_cones: ABC checked {unsat + sat + undecided} of {len(pairs)} pairs, see {work}/{stem}_cec.log")
    return [pair for index, pair in enumerate(pairs) if index not in differ], undecided


def sat_round(old, new, pairs, library, work, stem):
    leaves = set(old.leaf.values()) | set(new.leaf.values())
    labels = [f"pair{index:06d}" for index in range(len(pairs))]
    for side, netlist, prefix, position in (("old", old, "gold", 0), ("new", new, "gate", 1)):
        saved = netlist.sink
        netlist.sink = {label: pair[position] for label, pair in zip(labels, pairs)}
        write_cut(netlist, prefix, leaves, labels, work / f"{stem}_{side}.v")
        netlist.sink = saved
        script = f"""
read_liberty -ignore_miss_func {library}
read_verilog {work}/{stem}_{side}.v
hierarchy -top cut
flatten
techmap
opt -fast
aigmap
write_aiger -vmap {work}/{stem}_{side}.map {work}/{stem}_{side}.aig
"""
        run_yosys(script, work / f"{stem}_{side}_aiger.log")
    check_inputs(work, [f"{stem}_old", f"{stem}_new"])
    result = subprocess.run(["yosys-abc", "-c", f"&r {work}/{stem}_old.aig; &cec -n -v -C 100000 {work}/{stem}_new.aig"],
                            capture_output=True, text=True)
    (work / f"{stem}_cec.log").write_text(result.stdout + result.stderr)
    return result.stdout


def check_inputs(work, stems):
    # Both AIGER files must take the cut points as inputs in the same order
    orders = []
    for stem in stems:
        order = {}
        for line in (work / f"{stem}.map").read_text().splitlines():
            fields = line.split()
            if fields[0] == "input":
                order[int(fields[1])] = fields[3]
        orders.append(order)
    if orders[0] != orders[1]:
        sys.exit(f"eco_cones: {stems[0]}.aig and {stems[1]}.aig take their inputs in different orders")


def changed_sinks(old, new, library, work):
    # Check every common sink for equality by SAT, one output at a time, with the cut points as free inputs
    leaves = set(old.leaf.values()) | set(new.leaf.values())
    common = sorted(set(old.sink) & set(new.sink))
    for side, netlist, prefix in (("old", old, "gold"), ("new", new, "gate")):
        write_cut(netlist, prefix, leaves, common, work / f"{side}_cut.v")
        script = f"""
read_liberty -ignore_miss_func {library}
read_verilog {work}/{side}_cut.v
hierarchy -top cut
flatten
techmap
opt -fast
aigmap
write_aiger -map {work}/{side}.map {work}/{side}.aig
"""
        run_yosys(script, work / f"{side}_aiger.log")
    # The AIGER outputs follow the module's output ports, which write_cut sorts; the map names only some of them
    order = sorted(common)
    for side in ("old", "new"):
        for line in (work / f"{side}.map").read_text().splitlines():
            fields = line.split()
            if fields[0] == "output" and order[int(fields[1])] != fields[3]:
                sys.exit(f"eco_cones: output {fields[1]} of {side}.aig is {fields[3]}, not {order[int(fields[1])]}")
    check_inputs(work, ["old", "new"])
    result = subprocess.run(["yosys-abc", "-c", f"&r {work}/old.aig; &cec -n -v -C 100000 {work}/new.aig"],
                            capture_output=True, text=True)
    (work / "cec.log").write_text(result.stdout + result.stderr)
    summary = re.search(r"UNSAT =\s*(\d+)\.\s*SAT =\s*(\d+)\.\s*UNDEC =\s*(\d+)", result.stdout)
    if not summary:
        sys.exit(f"eco_cones: ABC printed no summary, see {work}/cec.log")
    unsat, sat, undecided = (int(value) for value in summary.groups())
    if undecided:
        sys.exit(f"eco_cones: {undecided} outputs undecided, see {work}/cec.log")
    changed = set()
    for match in re.finditer(r"Output (\d+) is SAT", result.stdout):
        changed.add(order[int(match.group(1))])
    if len(changed) != sat or unsat + sat != len(order):
        sys.exit(f"eco_cones: {sat} differing outputs reported, {len(changed)} read")
    unknown = changed - set(common)
    if unknown:
        sys.exit(f"eco_cones: differing outputs that are not cut points: {sorted(unknown)[:5]}")
    log(f"{len(common)} cut points compared, {unsat} proven equal, {sat} changed")
    return sorted(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the released synthesised netlist")
    parser.add_argument("--new", required=True, help="the patched synthesised netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a macro")
    parser.add_argument("--database-netlist", required=True, help="the released database's netlist (6_final.v)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the cone cells and rewired pins")
    args = parser.parse_args()

    import os
    library = os.path.expandvars(CELL_LIBRARY)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sequential, directions = library_cells(library)
    libraries = [library] + args.lib

    # Flatten both netlists
    log("flattening the released and the patched netlist")
    old = Netlist(flatten(args.old, libraries, work, "old"), sequential, directions)
    new = Netlist(flatten(args.new, libraries, work, "new"), sequential, directions)
    log(f"released: {len(old.logic)} logic cells, {len(old.sink)} cut points; "
        f"patched: {len(new.logic)} logic cells, {len(new.sink)} cut points")

    # Find cut points that only one side has
    added = sorted(set(new.sink) - set(old.sink))
    removed = sorted(set(old.sink) - set(new.sink))
    if added or removed:
        sys.exit(f"eco_cones: registers or ports differ, added {added[:5]}, removed {removed[:5]}")
    missing = sorted(set(new.leaf.values()) - set(old.leaf.values()))
    if missing:
        sys.exit(f"eco_cones: the patched netlist reads sources that the released one lacks: {missing[:5]}")

    # Prove the unchanged sinks equal and list the others
    changed = changed_sinks(old, new, library, work)
    for label in changed:
        log(f"changed: {label}")

    # Match patched nets to released nets of the same function, back to the cut points
    # A patched net that computes the same function of the cut points as a released net whose driver is still in
    # the database is that net, so the cone stops there and reads the released driver. Candidates come from random
    # simulation and each is proved by SAT. A released buffer that the floorplan took out is looked through.
    database_cells = set()
    for line in pathlib.Path(args.database_netlist).read_text().splitlines():
        match = re.match(r"\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match:
            database_cells.add(match.group(1).lstrip("\\"))
    log(f"{len(database_cells)} instances in the released database's netlist")
    import random
    # Give each cut point a bias of 1/16, 1/2 or 15/16 in each block of 512 patterns, so that wide gates switch
    block = 512
    blocks = 16
    width = block * blocks
    mask = (1 << width) - 1
    generator = random.Random(1)
    leaf_values = {}
    for label in sorted(set(old.leaf.values()) | set(new.leaf.values())):
        value = 0
        for index in range(blocks):
            words = [generator.getrandbits(block) for _ in range(4)]
            bias = generator.choice(("low", "even", "high"))
            if bias == "low":
                word = words[0] & words[1] & words[2] & words[3]
            elif bias == "high":
                word = words[0] | words[1] | words[2] | words[3]
            else:
                word = words[0]
            value |= word << (index * block)
        leaf_values[label] = value
    old_values = simulate(old, leaf_values, mask)
    new_values = simulate(new, leaf_values, mask)
    by_value = {}
    for bit, (name, pin) in old.driver.items():
        if name in database_cells:
            by_value.setdefault(old_values[bit], bit)
    candidates = []
    for bit in sorted(b for b in new.driver if isinstance(b, int)):
        if new_values[bit] in (0, mask):
            continue
        old_bit = by_value.get(new_values[bit])
        if old_bit is not None:
            candidates.append((old_bit, bit))
    proven, undecided = sat_check(old, new, candidates, library, work, "match")
    matched = {new_bit: old_bit for old_bit, new_bit in proven}
    log(f"{len(candidates)} patched nets simulate as a released one, {len(proven)} proven equal, "
        f"{undecided} undecided")

    def released(bit):
        if bit in ("0", "1", "x", "z"):
            return bit
        if bit in new.leaf:
            return old_leaf_bits.get(new.leaf[bit])
        return matched.get(bit)

    old_leaf_bits = {label: bit for bit, label in old.leaf.items()}

    def database_source(old_bit):
        # Name the database pin that drives a released net, looking through buffers that are gone
        while True:
            if old_bit in ("0", "1"):
                return f"tie{old_bit}"
            if old_bit in old.leaf:
                return old.leaf[old_bit]
            name, pin = old.driver[old_bit]
            if name in database_cells:
                return f"{name}/{pin}"
            if not old.cells[name]["type"].startswith("sg13g2_buf_"):
                return None
            old_bit = old.cells[name]["connections"]["A"][0]

    cells = {}
    sources = {}

    def reference(bit):
        if bit in ("0", "1"):
            return f"tie{bit}"
        if bit in new.leaf:
            return new.leaf[bit]
        old_bit = released(bit)
        if old_bit is not None:
            source = database_source(old_bit)
            if source is not None:
                sources[source] = 1
                return source
        name, pin = new.driver[bit]
        cell = new.cells[name]
        if cell["type"].startswith("sg13g2_buf_"):
            return reference(cell["connections"]["A"][0])
        if name not in cells:
            cells[name] = None
            pins = {}
            for input_pin, bits in cell["connections"].items():
                if new.driver.get(bits[0]) == (name, input_pin):
                    pins[input_pin] = f"net:{bits[0]}"
                else:
                    pins[input_pin] = reference(bits[0])
            cells[name] = pins
        return f"net:{bit}"

    roots = {label: reference(new.sink[label]) for label in changed}
    released_cone = old.cone([old.sink[label] for label in changed])
    log(f"{len(changed)} changed cut points, {len(cells)} cells to add, {len(sources)} released pins read; "
        f"the released cones hold {len(released_cone)} cells")

    # Write the cone cells with their nets, named after the patched netlist
    lines = ["# Generated by eco/eco_cones.py from the released and the patched synthesised netlists", ""]
    lines.append("set eco_cone_cells {")
    for name in sorted(cells):
        pins = " ".join(f"{pin} {{{ref}}}" for pin, ref in sorted(cells[name].items()))
        lines.append(f"  {{{{{name}}} {new.cells[name]['type']} {{{pins}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_changed_pins {")
    for label in changed:
        lines.append(f"  {{{{{label}}} {{{roots[label]}}}}}")
    lines.append("}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out}")

main()
