#!/usr/bin/env python3
"""Functional ECO netlist compare.

Compares two netlists written by flow/synth.tcl register by register and
writes the cones that the routed database must take from the new one.
"""

import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").replace(" ", "")


def register_name(instance):
    # Synthesis appends the inferred flop type after a dollar sign
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_pin_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


class Module:
    def __init__(self, text):
        header, body = text.split(");", 1)
        self.name = plain(header.split()[1].split("(")[0]) if "(" not in header.split()[1] else plain(header.split()[1].split("(")[0])
        self.inputs = []
        self.outputs = []
        self.widths = {}
        for match in re.finditer(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
            kind, _, high, low, name = match.groups()
            name = plain(name)
            if high is not None:
                self.widths[name] = (int(high), int(low))
            if kind != "wire":
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).append((name, bits))
        self.cells = []
        cell = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in cell.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "wire", "input", "output", "assign"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", pins, re.S):
                bits = self.expand(value.strip())
                if len(bits) == 1 and not value.strip().startswith("{") and ":" not in value:
                    connections[pin] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net
            self.cells.append((plain(master), plain(name), connections))

    def expand(self, value):
        if value.startswith("{"):
            bits = []
            for part in value[1:-1].split(","):
                bits.extend(expand_part(part, self.widths))
            return bits
        return expand_part(value, self.widths)


class Netlist:
    """A synthesized netlist, flattened with OpenROAD's hierarchy separator."""

    def __init__(self, path, top="scu"):
        text = open(path).read()
        modules = {}
        for match in re.finditer(r"^module\s.*?^endmodule", text, re.M | re.S):
            module = Module(match.group(0))
            modules[module.name] = module
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        top_module = modules[top]
        for name, bits in top_module.inputs:
            self.inputs.update(bits)
        for name, bits in top_module.outputs:
            self.outputs.update(bits)
        self.flatten(modules, top_module, "", {})

    def flatten(self, modules, module, prefix, port_nets):
        def net_of(net):
            if net in port_nets:
                return port_nets[net]
            if re.fullmatch(r"1'b[01]", net):
                return net
            return prefix + net

        for master, name, connections in module.cells:
            if master in modules:
                child = modules[master]
                child_ports = {}
                for port, bits in child.inputs + child.outputs:
                    if len(bits) == 1 and port not in child.widths:
                        if port in connections:
                            child_ports[port] = net_of(connections[port])
                    else:
                        for index, bit in enumerate(bits):
                            key = f"{port}[{index}]"
                            if key in connections:
                                child_ports[bit] = net_of(connections[key])
                self.flatten(modules, child, prefix + name + "/", child_ports)
            else:
                self.instances[prefix + name] = (master, {pin: net_of(net) for pin, net in connections.items()})

    def bind(self, directions):
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if direction(directions, master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)


def expand_part(part, widths):
    part = part.strip()
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", part)
    if constant:
        width, base, digits = constant.groups()
        value = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(int(width)))]
    ranged = re.fullmatch(r"(\\\S+|[\w.$]+)\s*\[(\d+):(\d+)\]", part)
    if ranged:
        name, high, low = ranged.groups()
        step = -1 if int(high) >= int(low) else 1
        return [f"{plain(name)}[{i}]" for i in range(int(high), int(low) + step, step)]
    name = plain(part)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def direction(directions, master, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    if master not in directions:
        sys.exit(f"compare: no LEF for {master}")
    return directions[master].get(pin, directions[master].get(base, "INPUT"))


def is_boundary(master, directions):
    return bool(SEQUENTIAL.match(master)) or master.startswith("fake")


class Cones:
    """Structural signatures of nets, with register outputs, ports and macro pins as leaves."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}
        self.values = {}
        self.mask = 0
        self.reuse = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return f"port {net}"
        if re.fullmatch(r"1'b[01]", net):
            return f"const {net}"
        if net not in netlist.driver:
            return f"undriven {net}"
        name, pin = netlist.driver[net]
        master = netlist.instances[name][0]
        if is_boundary(master, self.directions):
            key = register_name(name) if master.startswith(("DFF", "SDF")) else name
            return f"cell {key} {pin}"
        if TIE.match(master):
            return f"tie {master}"
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            inputs = sorted((pin, value) for pin, value in connections.items()
                            if direction(self.directions, master, pin) == "INPUT")
            pending = [value for _, value in inputs if value not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = master + " " + out_pin + " " + " ".join(f"{pin}={self.memo[value]}" for pin, value in inputs)
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def value(self, net, functions, leaf_value):
        """Bit-parallel value of a net over random leaf values."""
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            inputs = {pin: value for pin, value in connections.items()
                      if direction(self.directions, master, pin) == "INPUT"}
            pending = [value for value in inputs.values() if value not in values]
            if pending:
                stack.extend(pending)
                continue
            if master not in functions or out_pin not in functions[master]:
                sys.exit(f"compare: no function for {master} {out_pin}")
            scope = {pin: values[value] for pin, value in inputs.items()}
            values[current] = eval(functions[master][out_pin], {}, scope) & self.mask
            stack.pop()
        return values[net]

    def reused(self, net):
        """The routed database's net that already carries this net's structure, if any."""
        if not self.reuse or self.leaf(net) is not None:
            return None
        return self.reuse.get(self.signature(net))

    def cone(self, net):
        """The combinational cells behind a net, up to the leaves and the reused nets."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None or self.reused(current) is not None:
                continue
            seen.add(current)
            name, _ = self.netlist.driver[current]
            if name in cells:
                continue
            cells.append(name)
            master, connections = self.netlist.instances[name]
            for pin, value in connections.items():
                if direction(self.directions, master, pin) == "INPUT":
                    stack.append(value)
        return cells


def endpoints(netlist, directions):
    """Every boundary cell's input pin and every output port, keyed by register or cell name."""
    found = {}
    for name, (master, connections) in netlist.instances.items():
        if not is_boundary(master, directions):
            continue
        key = register_name(name) if master.startswith(("DFF", "SDF")) else name
        for pin, net in connections.items():
            if direction(directions, master, pin) == "INPUT":
                found[(key, pin)] = (name, net)
    for port in netlist.outputs:
        found[("port", port)] = (None, port)
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--database-nets", help="net names of the routed database, whose logic the patch may reuse")
    parser.add_argument("--patch", required=True, help="Tcl file with the cells and connections to apply")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    options = parser.parse_args()

    directions = read_pin_directions(options.lef)
    print(f"compare: reading {options.released}")
    released = Netlist(options.released)
    released.bind(directions)
    print(f"compare: reading {options.patched}")
    patched = Netlist(options.patched)
    patched.bind(directions)
    if released.inputs != patched.inputs or released.outputs != patched.outputs:
        sys.exit("compare: the ports differ, which a functional ECO on a placed block cannot take")

    released_cones = Cones(released, directions)
    patched_cones = Cones(patched, directions)
    old_ends = endpoints(released, directions)
    new_ends = endpoints(patched, directions)

    # Compare every endpoint's cone: equal structures are equal, and the others are simulated on the
    # same random leaf values. Synthesis numbers its cells across the design, so units that did not
    # change can map to other but equal structures.
    functions = read_functions(options.liberty)
    mask = (1 << options.vectors) - 1
    leaf_values = {}

    def leaf_value(leaf):
        if leaf not in leaf_values:
            if leaf.startswith("const"):
                leaf_values[leaf] = mask if leaf.endswith("1") else 0
            elif leaf.startswith("tie"):
                leaf_values[leaf] = mask if "TIEHI" in leaf else 0
            else:
                seed = int(hashlib.sha1(leaf.encode()).hexdigest(), 16)
                generator = __import__("random").Random(seed)
                leaf_values[leaf] = generator.getrandbits(options.vectors)
        return leaf_values[leaf]

    released_cones.mask = mask
    patched_cones.mask = mask
    changed = []
    restructured = 0
    for key in sorted(new_ends):
        if key not in old_ends:
            continue
        old_net = old_ends[key][1]
        new_net = new_ends[key][1]
        if released_cones.signature(old_net) == patched_cones.signature(new_net):
            continue
        if released_cones.value(old_net, functions, leaf_value) == patched_cones.value(new_net, functions, leaf_value):
            restructured += 1
            continue
        changed.append(key)
    print(f"compare: {restructured} endpoints mapped differently but equal on {options.vectors} random vectors")
    added_cells = sorted({new_ends[key][0] for key in new_ends if key not in old_ends})
    removed_cells = sorted({old_ends[key][0] for key in old_ends if key not in new_ends})
    registers_changed = sorted({key[0] for key in changed})
    print(f"compare: {len(old_ends)} endpoints released, {len(new_ends)} patched")
    print(f"compare: {len(changed)} endpoints changed on {len(registers_changed)} cells, "
          f"{len(added_cells)} cells added, {len(removed_cells)} removed")

    # Reuse the released logic that the routed database still holds under its synthesis name
    if options.database_nets:
        database_nets = set(plain(line) for line in open(options.database_nets) if line.strip())
        for net, (name, _) in released.driver.items():
            if net in database_nets and released_cones.leaf(net) is None:
                patched_cones.reuse.setdefault(released_cones.signature(net), net)
        print(f"compare: {len(patched_cones.reuse)} released nets can be reused")

    # Collect the new cells: added boundary cells and the cones of changed and added endpoints
    patch_cells = {}
    for name in added_cells:
        patch_cells[name] = patched.instances[name][0]
    cone_nets = []
    for key in changed:
        cone_nets.append(new_ends[key][1])
    for key, (name, net) in new_ends.items():
        if key not in old_ends:
            cone_nets.append(net)
    for net in cone_nets:
        for name in patched_cones.cone(net):
            patch_cells[name] = patched.instances[name][0]

    # Name new cells and nets, and find where each new net comes from
    cell_names = {}
    for index, name in enumerate(sorted(patch_cells)):
        master = patch_cells[name]
        if master.startswith(("DFF", "SDF")) or GATE.match(master):
            cell_names[name] = name
        else:
            cell_names[name] = f"{options.prefix}g{index}"
    net_names = {}
    leaves = {}

    def patch_net(net):
        if net in net_names:
            return net_names[net]
        reused = patched_cones.reused(net)
        if reused is not None:
            net_names[net] = f"{options.prefix}n{len(net_names)}"
            leaves[net_names[net]] = ["net", reused, ""]
            return net_names[net]
        if net in patched.driver and patched.driver[net][0] in patch_cells:
            net_names[net] = f"{options.prefix}n{len(net_names)}"
            return net_names[net]
        leaf = patched_cones.leaf(net)
        if leaf is None:
            sys.exit(f"compare: net {net} is neither new nor a leaf")
        kind, *rest = leaf.split()
        if kind == "tie":
            net_names[net] = f"{options.prefix}n{len(net_names)}"
            leaves[net_names[net]] = ["tie", rest[0], ""]
        elif kind == "port":
            net_names[net] = f"{options.prefix}n{len(net_names)}"
            leaves[net_names[net]] = ["port", rest[0], ""]
        elif kind == "cell":
            net_names[net] = f"{options.prefix}n{len(net_names)}"
            leaves[net_names[net]] = ["cell", rest[0], rest[1]]
        else:
            sys.exit(f"compare: cannot take {leaf} into the database")
        return net_names[net]

    connections = []
    for name in sorted(patch_cells):
        master, pins = patched.instances[name]
        for pin, net in sorted(pins.items()):
            connections.append([cell_names[name], pin, patch_net(net)])
    reconnects = []
    for key in changed:
        name, net = new_ends[key]
        if key[0] == "port":
            reconnects.append(["port", key[1], patch_net(net)])
        else:
            reconnects.append(["cell", key[0], key[1], patch_net(net)])

    # Write the patch as Tcl lists
    with open(options.patch, "w") as handle:
        handle.write("# Generated by eco/compare_netlists.py; do not edit\n")
        handle.write(f"set patch_released {tcl_word(options.released)}\n")
        handle.write(f"set patch_patched {tcl_word(options.patched)}\n")
        handle.write("set patch_cells {\n")
        for name in sorted(patch_cells):
            handle.write(f"  {{{tcl_word(cell_names[name])} {patch_cells[name]} {tcl_word(register_name(name))}}}\n")
        handle.write("}\nset patch_connections {\n")
        for cell, pin, net in connections:
            handle.write(f"  {{{tcl_word(cell)} {pin} {net}}}\n")
        handle.write("}\nset patch_leaves {\n")
        for net in sorted(leaves):
            kind, ref, pin = leaves[net]
            handle.write(f"  {{{net} {kind} {tcl_word(ref)} {tcl_word(pin)}}}\n")
        handle.write("}\nset patch_reconnects {\n")
        for item in reconnects:
            handle.write("  {" + " ".join(tcl_word(word) for word in item) + "}\n")
        handle.write("}\nset patch_removed {\n")
        for name in removed_cells:
            handle.write(f"  {tcl_word(register_name(name))}\n")
        handle.write("}\n")

    # Write the readable report
    masters = defaultdict(int)
    for master in patch_cells.values():
        masters[master] += 1
    with open(options.report, "w") as handle:
        handle.write(f"released netlist {options.released}: {len(released.instances)} cells\n")
        handle.write(f"patched netlist  {options.patched}: {len(patched.instances)} cells\n\n")
        handle.write(f"changed endpoints ({len(changed)}):\n")
        for key in changed:
            handle.write(f"  {key[0]} {key[1]}\n")
        handle.write(f"\nadded cells ({len(added_cells)}):\n")
        for name in added_cells:
            handle.write(f"  {register_name(name)} {patched.instances[name][0]}\n")
        handle.write(f"\nremoved cells ({len(removed_cells)}):\n")
        for name in removed_cells:
            handle.write(f"  {register_name(name)} {released.instances[name][0]}\n")
        handle.write(f"\ncells taken from the patched netlist: {len(patch_cells)}\n")
        for master in sorted(masters):
            handle.write(f"  {master:32s} {masters[master]}\n")
        handle.write(f"\nleaves in the routed database: {len(leaves)}\n")
    print(f"compare: {len(patch_cells)} cells and {len(leaves)} leaves in {options.patch}")


if __name__ == "__main__":
    main()
