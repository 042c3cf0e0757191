#!/usr/bin/env python3
# Scan chain flush

import argparse
import os
import re
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = PDK_ROOT + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = PDK_ROOT + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
DEFAULT_OUT = "build/simcheck/scan"

CHAINS = 8
SHIFT_PERIOD_NS = 40
TOGGLE_BITS = 64
TAIL_BITS = 48
RESET_PORTS = ("rst_n", "axi_rst_n")
Q_DELAY_NS = 0.1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def say(message):
    print("check_scan: " + message, flush=True)


def fail(message):
    say(message)
    print("FAIL check_scan", flush=True)
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.aliases = []


def bits_of(name, widths):
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return [name]


def parse_netlist(path):
    """Every module of a structural netlist, with each pin as a list of bit nets, most significant first."""
    with open(path) as netlist:
        tokens = [token for token in TOKEN.findall(netlist.read()) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position]

    def range_of():
        take()
        msb = int(take())
        take()
        lsb = int(take())
        take()
        return msb, lsb

    def reference(module):
        token = take()
        if token == "{":
            bits = []
            while peek() != "}":
                bits += reference(module)
                if peek() == ",":
                    take()
            take()
            return bits
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]
        name = token.rstrip()
        if peek() == "[":
            take()
            first = int(take())
            if peek() == ":":
                take()
                last = int(take())
                take()
                step = -1 if first >= last else 1
                return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]
            take()
            return ["%s[%d]" % (name, first)]
        return bits_of(name, module.widths)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take().rstrip())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = range_of() if peek() == "[" else None
                while True:
                    name = take().rstrip()
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports.append((name, token, width))
                    if take() == ";":
                        break
            elif token == "assign":
                left = reference(module)
                take()
                right = reference(module)
                take()
                module.aliases += list(zip(left, right))
            else:
                cell = token
                name = take().rstrip()
                pins = {}
                take()
                while peek() != ")":
                    take()
                    pin = take().rstrip().lstrip("\\")
                    take()
                    pins[pin] = [] if peek() == ")" else reference(module)
                    take()
                    if peek() == ",":
                        take()
                take()
                take()
                module.instances.append((cell, name, pins))
    return modules


def pin_bits(pins, name):
    """Bits of a bus pin, index 0 first, whether written as one bus or bit by bit."""
    if name in pins:
        return list(reversed(pins[name]))
    bits = {}
    for pin, nets in pins.items():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            bits[int(match.group(1))] = nets[0]
    return [bits[index] for index in sorted(bits)]


def cell_kind(cell):
    if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell):
        return "buffer"
    if cell.startswith("sg13g2_inv"):
        return "inverter"
    if cell.startswith("sg13g2_sdf"):
        return "flop"
    return None


def trace_chains(module, blocks):
    """Chain lengths and inversions of a module, from each scan_in port bit to the scan_out port bit."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module.aliases:
        if root(left) != root(right):
            alias[root(left)] = root(right)

    loads = {}
    for cell, name, pins in module.instances:
        kind = cell_kind(cell)
        if kind in ("buffer", "inverter"):
            loads.setdefault(root(pins["A"][0]), []).append(("gate", name, pins, kind == "inverter"))
        elif kind == "flop" and pins.get("SCD"):
            loads.setdefault(root(pins["SCD"][0]), []).append(("flop", name, pins, False))
        elif cell in blocks:
            for index, net in enumerate(pin_bits(pins, "scan_in")):
                loads.setdefault(root(net), []).append(("block", name, (cell, index, pins), False))
    port_bits = {}
    for name, direction, width in module.ports:
        for bit in bits_of(name, module.widths):
            port_bits[root(bit)] = bit

    def next_points(net):
        """Flops, blocks and ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(root(net), False)]
        while pending:
            net, inverted = pending.pop()
            if port_bits.get(net, "").startswith("scan_out["):
                found.append(("port", port_bits[net], None, inverted))
            for kind, name, detail, inverting in loads.get(net, []):
                if kind == "gate":
                    output = detail.get("X", detail.get("Y"))
                    pending.append((root(output[0]), inverted != inverting))
                else:
                    found.append((kind, name, detail, inverted))
        return found

    chains = []
    for index in range(CHAINS):
        net = "scan_in[%d]" % index
        length = 0
        inverted = False
        seen = set()
        path = []
        while True:
            points = next_points(net)
            if len(points) != 1:
                names = ", ".join(point[1] for point in points) or "nothing"
                raise ValueError("%s chain %d: after %d flops net %s reaches %s" % (module.name, index, length, net,
                                                                                   names))
            kind, name, detail, flipped = points[0]
            inverted ^= flipped
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    raise ValueError("%s chain %d ends at %s" % (module.name, index, name))
                break
            if name in seen:
                raise ValueError("%s chain %d loops at %s" % (module.name, index, name))
            seen.add(name)
            if kind == "flop":
                length += 1
                path.append(name)
                if not detail.get("Q"):
                    raise ValueError("%s chain %d: flop %s drives no Q net" % (module.name, index, name))
                net = detail["Q"][0]
            else:
                cell, block_index, pins = detail
                block_length, block_inverted = blocks[cell][block_index]
                length += block_length
                inverted ^= block_inverted
                path.append("%s(%d)" % (name, block_length))
                net = pin_bits(pins, "scan_out")[block_index]
        chains.append((length, inverted, path))
    return chains


def netlist_from(path, out_dir, label):
    """A netlist path as given, or one written from a database by openroad."""
    if not path.endswith(".odb"):
        return path
    netlist = os.path.join(out_dir, label + ".v")
    script = os.path.join(out_dir, label + "_write.tcl")
    with open(script, "w") as tcl:
        tcl.write("read_db %s\nwrite_verilog %s\n" % (os.path.abspath(path), netlist))
    say("writing %s from %s" % (netlist, path))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail("openroad could not write %s:\n%s" % (netlist, result.stdout[-2000:] + result.stderr[-2000:]))
    return netlist


def pattern(index, cycle):
    """0011 with a phase of its own on each chain, then one walking one."""
    if cycle < TOGGLE_BITS:
        return ((cycle + index) >> 1) & 1
    return 1 if cycle == TOGGLE_BITS + 5 + 3 * index else 0


def write_bench(module, path, cycles, pattern_file):
    lines = ["`timescale 1ns/10ps", "", "module scan_flush_tb;", ""]
    connections = []
    for name, direction, width in module.ports:
        declared = "[%d:%d] " % width if width else ""
        if direction == "input":
            value = "1'b1" if name == "scan_en" else "'0"
            lines.append("  reg %s%s = %s;" % (declared, name, value))
        else:
            lines.append("  wire %s%s;" % (declared, name))
        connections.append("    .%s(%s)" % (name, name))
    lines += [
        "",
        "  reg [%d:0] stream [0:%d];" % (CHAINS - 1, cycles - 1),
        "  integer cycle;",
        "",
        "  %s u_dut (" % module.name,
        ",\n".join(connections),
        "  );",
        "",
        "  // Run the shift clock",
        "  always #%g clk = ~clk;" % (SHIFT_PERIOD_NS / 2),
        "",
        "  // Sample scan_out and drive scan_in at each falling edge",
        "  initial begin",
        "    $readmemb(\"%s\", stream);" % pattern_file,
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      @(negedge clk);",
        "      $display(\"SCAN %0d %b\", cycle, scan_out);",
        "      scan_in = stream[cycle];",
        "      if (cycle % 500 == 0)",
        "        $display(\"scan_flush_tb: cycle %%0d of %d\", cycle);" % cycles,
        "    end",
        "    $display(\"scan_flush_tb: done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def write_delayed_netlist(source, target):
    """A copy of a netlist in which every flop is a wrapper of its kit cell, and the cells it wraps."""
    with open(source) as netlist:
        text = netlist.read()
    flop = r"^(\s*)(sg13g2_s?df[a-z0-9_]*)(\s)"
    cells = {match[1] for match in re.findall(flop, text, re.M)}
    count = len(re.findall(flop, text, re.M))
    with open(target, "w") as netlist:
        netlist.write(re.sub(flop, r"\1\2_delayed\3", text, flags=re.M))
    return cells, count


def write_wrappers(cells, models, target):
    """A wrapper of each flop cell that drives its outputs through a small delay."""
    lines = ["`timescale 1ns/10ps", ""]
    for cell in sorted(cells):
        header = re.search(r"module %s \(([^)]*)\);(.*?)endmodule" % cell, models, re.S)
        pins = [pin.strip() for pin in header.group(1).split(",")]
        outputs = re.sub(r"\s", "", ",".join(re.findall(r"output ([^;]*);", header.group(2)))).split(",")
        inputs = re.sub(r"\s", "", ",".join(re.findall(r"input ([^;]*);", header.group(2)))).split(",")
        connections = ", ".join(".%s(%s%s)" % (pin, pin, "_cell" if pin in outputs else "") for pin in pins)
        lines += ["module %s_delayed (%s);" % (cell, ", ".join(pins)),
                  "  output %s;" % ", ".join(outputs),
                  "  input %s;" % ", ".join(inputs),
                  "  wire %s;" % ", ".join(pin + "_cell" for pin in outputs),
                  "  %s u_cell (%s);" % (cell, connections)]
        lines += ["  assign #%g %s = %s_cell;" % (Q_DELAY_NS, pin, pin) for pin in outputs]
        lines += ["endmodule", ""]
    with open(target, "w") as wrappers:
        wrappers.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="netlist (.v) or placed or final database (.odb) of the level")
    parser.add_argument("level", help="top module of the netlist (ecp_stripe or gundi_ecp)")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist or database of a hardened block that the level instantiates")
    parser.add_argument("--expect", action="append", default=[], metavar="CHAIN=LENGTH",
                        help="replace the traced length of a chain, to see the check fail")
    parser.add_argument("--out", default=DEFAULT_OUT, help="scratch folder (default %(default)s)")
    args = parser.parse_args()

    out_dir = os.path.join(args.out, args.level)
    os.makedirs(out_dir, exist_ok=True)

    # Read the netlists
    if not os.path.exists(args.netlist):
        fail("no netlist at %s" % args.netlist)
    netlist = netlist_from(args.netlist, out_dir, args.level)
    say("reading %s" % netlist)
    modules = parse_netlist(netlist)
    if args.level not in modules:
        fail("%s has no module %s" % (netlist, args.level))
    block_files = []
    blocks = {}
    for item in args.block:
        name, path = item.split("=", 1)
        if not os.path.exists(path):
            fail("no netlist at %s for block %s" % (path, name))
        block_netlist = netlist_from(path, out_dir, name)
        say("reading block %s from %s" % (name, block_netlist))
        block_modules = parse_netlist(block_netlist)
        if name not in block_modules:
            fail("%s has no module %s" % (block_netlist, name))
        clash = set(block_modules) & set(modules)
        if clash:
            fail("modules %s are defined in both netlists" % ", ".join(sorted(clash)))
        try:
            blocks[name] = [(length, inverted) for length, inverted, path in trace_chains(block_modules[name], {})]
        except ValueError as error:
            fail(str(error))
        for index, (length, inverted) in enumerate(blocks[name]):
            say("block %s chain %d: %d flops%s" % (name, index, length, ", inverted" if inverted else ""))
        modules.update(block_modules)
        block_files.append(block_netlist)
    top = modules[args.level]
    unknown = sorted({cell for cell, name, pins in top.instances
                      if not cell.startswith(("sg13g2_", "RM_")) and cell not in modules})
    if unknown:
        fail("the netlist instantiates %s, which needs --block %s=NETLIST" % (unknown[0], unknown[0]))

    # Trace every chain
    try:
        chains = trace_chains(top, blocks)
    except ValueError as error:
        fail(str(error))
    expected = [length for length, inverted, path in chains]
    for index, (length, inverted, path) in enumerate(chains):
        through = [step for step in path if "(" in step]
        say("chain %d: %d flops%s%s" % (index, length, ", inverted" if inverted else "",
                                        (" through " + " ".join(through)) if through else ""))
    for item in args.expect:
        index, length = (int(value) for value in item.split("="))
        say("chain %d: expecting %d flops in place of %d (--expect)" % (index, length, expected[index]))
        expected[index] = length

    # Write the pattern and the bench
    cycles = max(length for length, inverted, path in chains) + TOGGLE_BITS + TAIL_BITS
    streams = [[pattern(index, cycle) for cycle in range(cycles)] for index in range(CHAINS)]
    pattern_file = os.path.abspath(os.path.join(out_dir, "pattern.mem"))
    with open(pattern_file, "w") as mem:
        for cycle in range(cycles):
            mem.write("".join(str(streams[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    bench = os.path.join(out_dir, "scan_flush_tb.sv")
    write_bench(top, bench, cycles, pattern_file)
    say("bench %s: %d shift cycles at %d ns, scan_en 1, %s low" %
        (bench, cycles, SHIFT_PERIOD_NS, " and ".join(name for name, direction, width in top.ports
                                                      if name in RESET_PORTS)))

    # Give every flop a clock-to-output delay
    # The kit's flops switch in zero time, and in Icarus a flop behind a clock gate or clock buffer can then take
    # its neighbour's new value. Each flop is wrapped so that Q follows 0.1 ns after the edge.
    with open(CELL_MODELS + "/sg13g2_stdcell.v") as text:
        models = text.read()
    wrappers = os.path.join(out_dir, "flop_wrappers.v")
    sim_files = [wrappers]
    cells = set()
    flops = 0
    for path in [netlist] + block_files:
        target = os.path.join(out_dir, "sim_" + os.path.basename(path))
        file_cells, count = write_delayed_netlist(path, target)
        cells |= file_cells
        flops += count
        sim_files.append(target)
    write_wrappers(cells, models, wrappers)

    # Compile with the kit's cell and SRAM models
    image = os.path.join(out_dir, "scan_flush_tb.vvp")
    sources = [bench] + sim_files + [os.path.join(SRAM_MODELS, name) for name in SRAM_CORES]
    sources += [os.path.join(SRAM_MODELS, name + ".v") for name in sorted(
        {cell for module in modules.values() for cell, name, pins in module.instances if cell.startswith("RM_")})]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_flush_tb"] + sources
    command += ["-l", CELL_MODELS + "/sg13g2_stdcell.v", "-l", CELL_MODELS + "/sg13g2_udp.v"]
    say("compiling with iverilog, %d flops in the netlists with a %g ns clock-to-output delay" % (flops, Q_DELAY_NS))
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out_dir, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        fail("iverilog failed:\n" + "\n".join(errors[:20]))

    # Shift
    say("simulating")
    observed = [[] for index in range(CHAINS)]
    log_path = os.path.join(out_dir, "simulate.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", image], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("SCAN "):
                word = line.split()[2]
                for index in range(CHAINS):
                    observed[index].append(word[CHAINS - 1 - index])
            elif line.startswith("scan_flush_tb"):
                say(line.strip())
        process.wait()
    if process.returncode != 0 or len(observed[0]) != cycles:
        fail("vvp stopped after %d of %d cycles, see %s" % (len(observed[0]), cycles, log_path))

    # Find each chain's delay and compare
    failures = 0
    for index in range(CHAINS):
        sent = streams[index]
        seen = observed[index]
        flip = chains[index][1]
        delays = []
        for delay in range(1, cycles - 16):
            if all(seen[cycle] == str(sent[cycle - delay] ^ flip) for cycle in range(delay, cycles)):
                delays.append(delay)
        if len(delays) == 1 and delays[0] == expected[index]:
            say("chain %d: pattern out after %d cycles, as traced" % (index, delays[0]))
            continue
        failures += 1
        if not delays:
            start = chains[index][0]
            say("chain %d: no delay gives the pattern back; sent %s, seen from cycle %d %s" %
                (index, "".join(map(str, sent[:40])), start, "".join(seen[start:start + 40])))
        else:
            say("chain %d: pattern out after %s cycles, expected %d" % (index, "/".join(map(str, delays)),
                                                                      expected[index]))

    if failures:
        fail("%d of %d chains failed on %s" % (failures, CHAINS, netlist))
    say("%d chains of %s flushed: %s flops" % (CHAINS, args.level, ", ".join(str(length) for length in expected)))
    print("PASS check_scan", flush=True)


if __name__ == "__main__":
    main()
