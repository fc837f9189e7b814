#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STORAGE = re.compile(r"^(SDF|DFF|DHL|DLL)")
MODEL_FILES = ["AO_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020", "INVBUF_RVT_TT_201020",
               "SEQ_RVT_TT_220101"]


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(figure, message):
    print(f"FAIL {figure}: {message}", flush=True)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_top(text):
    """Split a connection list on commas outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for i, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return parts


def parse_netlist(path):
    """Read a flat gate-level netlist: ports, instances and assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if len(modules) != 1:
        fail("scan_chains", f"{path} holds {len(modules)} modules, expected one flat module")
    top = modules[0]
    body = text[text.index("module"):text.rindex("endmodule")]
    ports = {}
    instances = []
    aliases = []
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
            for name in match.group(4).split(","):
                ports[net_name(name)] = (match.group(1), width)
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                fail("scan_chains", f"cannot parse the statement '{statement[:80]}'")
            pins = {}
            for item in split_top(match.group(3)):
                item = item.strip()
                if not item:
                    continue
                pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", item, flags=re.S)
                if not pin:
                    fail("scan_chains", f"cannot parse the connection '{item[:80]}'")
                pins[pin.group(1)] = pin.group(2).strip()
            instances.append((match.group(1), net_name(match.group(2)), pins))
    return top, ports, instances, aliases


class Nets:
    """Join nets that assigns tie together."""

    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name


def trace_chains(instances, nets, chains, scan_in, scan_out):
    """Follow each chain from its scan input through SI and QN, latches and buffers."""
    loads = {}
    for master, name, pins in instances:
        if not CELL.match(master):
            continue
        for pin, connection in pins.items():
            if pin not in OUTPUT_PINS and not connection.startswith("{"):
                loads.setdefault(nets.find(net_name(connection)), []).append((master, name, pin))
    cells = {name: (master, pins) for master, name, pins in instances}
    out_nets = {nets.find(f"{scan_out}[{k}]"): k for k in range(chains)}

    def next_on_chain(net, depth):
        for master, name, pin in loads.get(net, []):
            if pin == "SI" and master.startswith("SDF"):
                return "flop", name, 0
        for master, name, pin in loads.get(net, []):
            if pin == "D" and master.startswith("DLL"):
                return "latch", name, 0
        if net in out_nets:
            return "port", out_nets[net], 0
        if depth < 16:
            for master, name, pin in loads.get(net, []):
                if pin == "A" and re.match(r"^(BUF|INV|HB)", master):
                    found = next_on_chain(nets.find(net_name(cells[name][1]["Y"])), depth + 1)
                    if found:
                        kind, item, inversions = found
                        return kind, item, inversions + master.startswith("INV")
        return None

    results = []
    for k in range(chains):
        net = nets.find(f"{scan_in}[{k}]")
        flops, latches, inversions, seen, end = [], [], 0, set(), None
        while True:
            found = next_on_chain(net, 0)
            if not found:
                break
            kind, item, inverted = found
            inversions += inverted
            if kind == "port":
                end = item
                break
            if item in seen:
                break
            seen.add(item)
            master, pins = cells[item]
            if kind == "flop":
                flops.append(item)
                inversions += 1
                net = nets.find(net_name(pins["QN"]))
            else:
                latches.append(item)
                net = nets.find(net_name(pins["Q"]))
        results.append({"flops": flops, "latches": latches, "parity": inversions % 2, "end": end})
    return results


def read_models(model_dir):
    """Read the port names and directions of each kit cell model."""
    models = {}
    for tag in MODEL_FILES:
        path = os.path.join(model_dir, f"asap7sc7p5t_{tag}.v")
        if not os.path.exists(path):
            fail("scan_shift", f"cannot read the cell models {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+)\s*\(([^)]*)\);(.*?)^endmodule", text, flags=re.M | re.S):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), flags=re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            models[match.group(1)] = [(port.strip(), directions[port.strip()]) for port in match.group(2).split(",")]
    return models


def write_wrappers(path, masters, models, clock_to_q):
    """Map every flavour onto the RVT model, and give storage cells a clock-to-output delay."""
    lines = ["// Scan shift cell wrappers, written by scripts/scan_shift.py", "`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        base, flavour = CELL.match(master).groups()
        model = f"{base}_ASAP7_75t_R"
        if model not in models:
            fail("scan_shift", f"no kit model for {master}")
        ports = models[model]
        delayed = bool(STORAGE.match(base))
        lines.append(f"module sim_{master} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"    {direction} {port};")
        connections = []
        for port, direction in ports:
            if delayed and direction == "output":
                lines.append(f"    wire {port}_model;")
                lines.append(f"    assign #{clock_to_q} {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"    {model} model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--sdc", required=True, help="the shift mode's constraints")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Read the netlist and trace the chains
    say(f"reading {args.netlist}")
    if not os.path.exists(args.netlist):
        fail("scan_chains", f"cannot read {args.netlist}")
    top, ports, instances, aliases = parse_netlist(args.netlist)
    nets = Nets(aliases)
    say(f"{top}: {len(instances)} instances, {len(ports)} ports")
    for name in ("scan_in", "scan_out"):
        if ports.get(name, (None, 0))[1] != args.chains:
            fail("scan_chains", f"the port {name} is not {args.chains} bits wide")
    chains = trace_chains(instances, nets, args.chains, "scan_in", "scan_out")
    broken = []
    for k, chain in enumerate(chains):
        if chain["end"] != k or not chain["flops"]:
            broken.append(k)
        say(f"chain {k}: {len(chain['flops'])} flops, {len(chain['latches'])} lockup latches, "
            f"ends at {'scan_out[%s]' % chain['end'] if chain['end'] is not None else 'no scan output'}, "
            f"inverting {chain['parity']}")
    lengths = [len(chain["flops"]) for chain in chains]
    flops = sum(1 for master, _, _ in instances if master.startswith("SDF"))
    if broken:
        fail("scan_chains", f"chains {broken} do not run from scan_in to their own scan_out")
    print(f"PASS scan_chains: {args.chains} chains traced from scan_in to scan_out, lengths "
          f"{min(lengths)} to {max(lengths)}, {sum(lengths)} of {flops} scan flops", flush=True)

    # Hold the test pins and resets, and run both clocks at the shift rate
    with open(args.sdc) as handle:
        sdc = handle.read()
    clocks = re.findall(r"create_clock\b.*\[get_ports\s+\{?([^\]\}\s]+)\}?\]", sdc)
    held = {port: value for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]", sdc)}
    with open(args.design) as handle:
        design = json.load(handle)
    for reset in [design["reset"]] + design.get("more_resets", []):
        held[reset["port"]] = "1" if reset["active"] == "low" else "0"
    for port in clocks + list(held):
        if port not in ports:
            fail("scan_shift", f"the port {port} of the shift constraints is not in the netlist")
    say(f"clocks {' '.join(clocks)}; held " + ", ".join(f"{port}={value}" for port, value in sorted(held.items())))

    # Write the simulation netlist, its cell wrappers and the bench
    say("writing the simulation netlist")
    with open(args.netlist) as handle:
        text = handle.read()
    masters = {master for master, _, _ in instances if CELL.match(master)}
    # Rename instances that share a net's name, which Verilog forbids in one scope
    wires = {net_name(name) for declaration in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, flags=re.M)
             for name in declaration.split(",")}
    clashes = {name for _, name, _ in instances if name in wires}
    if clashes:
        say(f"{len(clashes)} instances share a net's name, such as {sorted(clashes)[0]}; renamed in the simulation copy")

    def rename(match):
        name = match.group(4)
        if net_name(name) in clashes:
            name = name.rstrip() + "_instance "
        return f"{match.group(1)}sim_{match.group(2)}{match.group(3)}{name}"

    text = re.sub(r"^(\s*)([A-Za-z0-9]+_ASAP7_75t_(?:SL|L|R))(\s+)(\\\S+\s|[^\s(]+)", rename, text, flags=re.M)
    netlist_copy = os.path.join(args.out, "scan_shift_netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write("// Scan shift netlist, written by scripts/scan_shift.py with renamed cell masters\n")
        handle.write(text)
    model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    models = read_models(model_dir)
    # Delay flop and latch outputs by 50 ps. The kit models have no delays, so a flop behind more clock
    # buffers than its neighbour would otherwise take the neighbour's new value in the same edge.
    wrappers = os.path.join(args.out, "scan_shift_cells.v")
    write_wrappers(wrappers, masters, models, 0.05)

    longest = max(lengths)
    bits = longest + args.margin
    cycles = bits + longest
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    pattern_file = os.path.join(args.out, "scan_shift_pattern.txt")
    with open(pattern_file, "w") as handle:
        for word in pattern:
            handle.write("".join(str(word[k]) for k in reversed(range(args.chains))) + "\n")
    output_file = os.path.join(args.out, "scan_shift_output.txt")

    connections = []
    declarations = []
    for port, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if port in clocks or port in held or port == "scan_in":
            value = held.get(port, "0")
            declarations.append(f"    reg {vector}{port} = {value};")
        elif direction == "input":
            declarations.append(f"    wire {vector}{port} = 0;")
        else:
            declarations.append(f"    wire {vector}{port};")
        connections.append(f".{port}({port})")
    edges = "\n".join(f"            {clock} = 1;" for clock in clocks)
    falls = "\n".join(f"            {clock} = 0;" for clock in clocks)
    bench = f"""// Scan shift bench, written by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_bench;
{chr(10).join(declarations)}
    reg [{args.chains - 1}:0] pattern [0:{cycles - 1}];
    integer cycle;
    integer file;

    {top} dut ({', '.join(connections)});

    // Shift at 100 MHz, input after the fall and output sampled just before each rise
    // The clocks start low, so the clock gates' latches and the lockup latch are open before the first rise.
    initial begin
        $readmemb("{pattern_file}", pattern);
        file = $fopen("{output_file}", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            #2 scan_in = pattern[cycle];
            #2 $fdisplay(file, "%b", scan_out);
            #1;
{edges}
            #5;
{falls}
        end
        $fclose(file);
        $finish;
    end
endmodule
"""
    bench_file = os.path.join(args.out, "scan_shift_bench.v")
    with open(bench_file, "w") as handle:
        handle.write(bench)

    # Compile and run
    sources = [bench_file, wrappers, netlist_copy] + args.models + \
        [os.path.join(model_dir, f"asap7sc7p5t_{tag}.v") for tag in MODEL_FILES]
    program = os.path.join(args.out, "scan_shift.vvp")
    say(f"compiling {len(instances)} instances with Icarus")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_bench"] + sources,
                              capture_output=True, text=True)
    with open(os.path.join(args.out, "scan_shift_compile.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
        fail("scan_shift", f"the netlist does not compile: {errors[:3]}")
    say(f"shifting {bits} bits into {args.chains} chains, {cycles} cycles at 10 ns")
    try:
        simulated = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("scan_shift", f"the simulation ran past {args.timeout} s")
    with open(os.path.join(args.out, "scan_shift_run.log"), "w") as handle:
        handle.write(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0 or not os.path.exists(output_file):
        fail("scan_shift", "the simulation stopped without its output")
    with open(output_file) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        fail("scan_shift", f"{len(samples)} output samples, expected {cycles}")

    # Check every bit at exactly the chain length, with one inversion parity a chain
    failures = 0
    for k, chain in enumerate(chains):
        length = lengths[k]
        observed = [samples[cycle][args.chains - 1 - k] for cycle in range(length, length + bits)]
        expected = [pattern[cycle - length][k] for cycle in range(length, length + bits)]
        unknown = sum(1 for value in observed if value not in "01")
        straight = sum(1 for value, bit in zip(observed, expected) if value == str(bit))
        inverted = sum(1 for value, bit in zip(observed, expected) if value == str(1 - bit))
        parity = 0 if straight >= inverted else 1
        wrong = bits - max(straight, inverted)
        if wrong == 0 and parity == chain["parity"]:
            print(f"PASS scan_shift chain {k}: {bits} bits out after exactly its length of {length}, "
                  f"{'inverted' if parity else 'true'}", flush=True)
        elif wrong == 0:
            print(f"FAIL scan_shift chain {k}: {bits} bits out after its length of {length} with inversion {parity}, "
                  f"but the trace counts {chain['parity']}", flush=True)
            failures += 1
        else:
            first = next(i for i, (value, bit) in enumerate(zip(observed, expected)) if value != str(bit ^ parity))
            print(f"FAIL scan_shift chain {k}: {wrong} of {bits} bits wrong after its length of {length} "
                  f"({unknown} unknown), first at bit {first}", flush=True)
            failures += 1
    say(f"finished in {time.time() - started:.0f} s")
    if failures:
        print(f"FAIL scan_shift: {failures} of {args.chains} chains failed", flush=True)
        sys.exit(1)
    print(f"PASS scan_shift: every bit of {args.chains} chains came out after its chain length "
          f"({min(lengths)} to {max(lengths)} flops)", flush=True)


if __name__ == "__main__":
    main()
