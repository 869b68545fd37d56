#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist."""

import argparse
import collections
import re
import sys

CHAINS = 17
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)[^_]*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_directions(model_files):
    directions = collections.defaultdict(dict)
    for path in model_files:
        text = re.sub(r"//.*", "", open(path).read())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)[;)]", body):
                for name in names.split(","):
                    if name.strip():
                        directions[module][name.strip()] = direction
    return directions


def read_netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    body = re.search(r"\bmodule\s+scu\b(.*?)\bendmodule", text, re.S).group(1)
    ports, instances, aliases = {}, [], []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            # Expand a bus port into its bits, so that bits and split ports read alike
            bus = re.match(r"^(?:input|output|inout)\s*\[(\d+):(\d+)\]", statement)
            for name in re.sub(r"^(input|output|inout)\s*(\[[^\]]*\])?", "", statement).split(","):
                if bus:
                    high, low = sorted((int(bus.group(1)), int(bus.group(2))), reverse=True)
                    for index in range(low, high + 1):
                        ports[f"{plain(name)}[{index}]"] = keyword
                else:
                    ports[plain(name)] = keyword
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=")
            aliases.append((plain(left), plain(right)))
        elif statement.startswith("("):
            continue
        else:
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if match:
                cell, name, pins = match.groups()
                connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pins)}
                instances.append((cell, plain(name), connections))
    return ports, instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--header", required=True, help="chain lengths for the testbench")
    parser.add_argument("--wrapper", required=True, help="testbench wrapper around the netlist")
    parser.add_argument("--clock-gates", required=True, help="models of the clock gate cells, which Liberty leaves out")
    arguments = parser.parse_args()

    directions = read_directions(arguments.models)
    ports, instances, aliases = read_netlist(arguments.netlist)
    split_ports = "\\scan_in[" in open(arguments.netlist).read()
    print(f"scan_shift: read {len(instances)} instances and {len(ports)} ports from {arguments.netlist}")

    # Merge nets joined by assign statements
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)

    loads, drivers = collections.defaultdict(list), {}
    for index, (cell, name, connections) in enumerate(instances):
        for pin, net in connections.items():
            if not net:
                continue
            direction = "output" if CLOCK_GATE.match(cell) and pin == "GCLK" else directions.get(cell, {}).get(pin, "input")
            if direction == "output":
                drivers[find(net)] = (index, pin)
            else:
                loads[find(net)].append((index, pin))
    port_net = {name: find(name) for name in ports}
    output_ports = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "output":
            output_ports[port_net[name]].append(name)

    def output_net(index):
        cell, _, connections = instances[index]
        for pin, net in connections.items():
            if directions.get(cell, {}).get(pin) == "output":
                return find(net)
        return None

    # Follow a net through buffers and inverters to the scan inputs and ports it reaches
    def sinks(net):
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("port", name, inversions) for name in output_ports.get(net, []) if name.startswith("scan_out")]
            for index, pin in loads.get(net, []):
                cell = instances[index][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif PASS_THROUGH.match(cell) and output_net(index):
                    pending.append((output_net(index), inversions + cell.startswith("INV")))
        return found

    # Trace a net back to the port that drives it, through buffers, inverters and clock gates
    def source(net):
        inversions = 0
        for _ in range(200):
            names = [name for name, direction in ports.items() if direction == "input" and port_net[name] == net]
            if names:
                return names[0], inversions
            if net not in drivers:
                return None, inversions
            index, _ = drivers[net]
            cell, _, connections = instances[index]
            if CLOCK_GATE.match(cell):
                net = find(connections["CLK"])
            elif PASS_THROUGH.match(cell):
                net = find(connections["A"])
                inversions += cell.startswith("INV")
            else:
                return None, inversions
        return None, inversions

    scan_flops = {index for index, (cell, _, _) in enumerate(instances) if SCAN_FLOP.match(cell)}
    chained, failures, chains = set(), [], []
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        flops, parity, net, problem = [], 0, start, None
        while problem is None:
            reached = sinks(net)
            if len(reached) != 1:
                names = [instances[target][1] if kind == "flop" else target for kind, target, _ in reached]
                problem = f"stage {len(flops)} reaches {len(reached)} scan inputs or ports {names[:3]}"
                break
            kind, target, inversions = reached[0]
            parity += inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problem = f"ends on {target}"
                break
            if target in chained:
                problem = f"loops back at {instances[target][1]}"
                break
            chained.add(target)
            flops.append(target)
            parity += 1
            net = find(instances[target][2]["QN"])
        clocks = collections.Counter(source(find(instances[index][2]["CLK"])) for index in flops)
        enables = [instances[index][1] for index in flops if source(find(instances[index][2].get("SE", ""))) != ("scan_en", 0)]
        if problem is None and len(clocks) != 1:
            problem = f"mixes clocks {dict(clocks)}"
        if problem is None and enables:
            problem = f"{len(enables)} SE pins not on scan_en, first {enables[0]}"
        if problem is None and not flops:
            problem = "holds no flop"
        clock = str(next(iter(clocks))[0]) if clocks else "none"
        if problem is None and clock != ("ring_clk" if chain == CHAINS - 1 else "clk"):
            problem = f"is clocked by {clock}"
        if problem is None and re.search(r"\.meta(\$|$)", instances[flops[-1]][1]):
            problem = f"ends on the synchronizer stage {instances[flops[-1]][1]}"
        status = "ok" if problem is None else f"FAIL {problem}"
        print(f"scan_shift: chain {chain:2d} {clock:8s} {len(flops):5d} flops, {'inverting' if parity % 2 else 'non-inverting'}, trace {status}")
        if problem:
            failures.append(chain)
        chains.append((len(flops), parity % 2))

    left_out = sorted(instances[index][1] for index in scan_flops - chained)
    if left_out:
        print(f"scan_shift: FAIL {len(left_out)} scan flops are on no chain, first {left_out[0]}")
    lengths = [length for length, _ in chains[:CHAINS - 1]]
    print(f"scan_shift: {len(chained)} of {len(scan_flops)} scan flops on chains, core chains {min(lengths)} to {max(lengths)} flops")

    # Write the chain table and the wrapper for the testbench
    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {CHAINS};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};\n")
        header.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(parity) for _, parity in chains) + "};\n")
    driven = {"clk": "clk", "ring_clk": "ring_clk", "scan_en": "scan_en", "scan_mode": "scan_mode",
              "rst_n": "rst_n", "ring_rst_n": "ring_rst_n"}
    with open(arguments.wrapper, "w") as wrapper:
        wrapper.write("module scan_shift_dut (\n  input logic clk, ring_clk, scan_en, scan_mode, rst_n, ring_rst_n,\n"
                      f"  input logic [{CHAINS - 1}:0] scan_in,\n  output logic [{CHAINS - 1}:0] scan_out\n);\n\n  scu netlist (\n")
        connections = []
        buses = {}
        for name, direction in sorted(ports.items()):
            bit = re.match(r"(\w+)\[(\d+)\]$", name)
            if bit and not split_ports:
                buses.setdefault(bit.group(1), direction)
                continue
            scan_bit = re.match(r"(scan_in|scan_out)\[(\d+)\]$", name)
            if scan_bit:
                value = f"{scan_bit.group(1)}[{scan_bit.group(2)}]"
            elif name in driven:
                value = driven[name]
            elif direction == "input":
                value = "1'b0"
            else:
                value = ""
            connections.append(f"    .\\{name} ({value})")
        for name, direction in sorted(buses.items()):
            value = name if name in ("scan_in", "scan_out") else "'0" if direction == "input" else ""
            connections.append(f"    .{name}({value})")
        wrapper.write(",\n".join(connections) + "\n  );\n\nendmodule\n")

    # Model each clock gate cell as a latch on the low phase and an AND
    with open(arguments.clock_gates, "w") as models:
        for cell in sorted({cell for cell, _, _ in instances if CLOCK_GATE.match(cell)}):
            models.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latch;\n"
                         "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\n"
                         "endmodule\n\n")

    return 1 if failures or left_out else 0


if __name__ == "__main__":
    sys.exit(main())
