#!/usr/bin/env python3
"""Parasitics of nets joined by removed buffers

Each line of the removal list names a removed buffer, the net that stays and the net that is
joined to it, in the order of removal. A joined net's wire is drawn again as a spanning tree over
its pins' places, at the kit's mean signal wire resistance and capacitance. Joining the two old
wires instead, which detour through the buffer's place, gave chains of hold buffers several times
the wire that the route then drew, and so hold slack that the route took back (-22.8 ps at a
macro pin). Coupling to a rebuilt net or to a removed one is kept as capacitance to ground.
"""
import argparse
import re
import sys

# Signal wire per um (the platform's set_wire_rc -signal), in SPEF units
OHM_PER_UM = 32.3151
PF_PER_UM = 1.73323e-4
NODE = re.compile(r"(\*\d+):")


def parse(path):
    """Split a SPEF into its header, name map and D_NET sections"""
    with open(path) as spef:
        text = spef.read()
    start = text.index("*NAME_MAP")
    first_net = text.index("\n*D_NET", start) + 1
    names = {}
    ids = {}
    for line in text[start:first_net].splitlines()[1:]:
        if line.startswith("*PORTS"):
            break
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1].replace("\\", "")
            ids[fields[1].replace("\\", "")] = fields[0]
    sections = {}
    order = []
    for block in text[first_net:].split("\n*D_NET "):
        block = block if block.startswith("*D_NET") else "*D_NET " + block
        key = block.split(None, 2)[1]
        sections[key] = block.rstrip("\n") + "\n\n"
        order.append(key)
    return text[:first_net], names, ids, sections, order


def read_section(block):
    part = None
    conns, caps, ress = [], [], []
    for line in block.splitlines()[1:]:
        line = line.strip()
        if line in ("*CONN", "*CAP", "*RES"):
            part = line
        elif not line or line == "*END":
            continue
        elif part == "*CONN":
            conns.append(line)
        elif part == "*CAP":
            caps.append(line.split()[1:])
        elif part == "*RES":
            ress.append(line.split()[1:])
    return conns, caps, ress


def write_section(key, conns, caps, ress):
    total = sum(float(cap[-1]) for cap in caps)
    lines = [f"*D_NET {key} {total:g}", "*CONN"] + conns + ["*CAP"]
    lines += [f"{index} {' '.join(cap)}" for index, cap in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{index} {' '.join(res)} " for index, res in enumerate(ress, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def read_pins(path):
    """Places of the joined nets' pins in um, by instance/pin or port name"""
    places = {}
    with open(path) as pins:
        for line in pins:
            fields = line.split()
            if len(fields) == 3:
                places[fields[0].replace("\\", "")] = (float(fields[1]), float(fields[2]))
    return places


def spanning_tree(conns, places, names, net):
    """Capacitances and resistances of a tree over the pins, grown from the driver"""
    nodes = []
    for line in conns:
        fields = line.split()
        node, direction = fields[1], fields[2]
        if fields[0] == "*I":
            instance, pin = node.rsplit(":", 1)
            place_name = f"{names.get(instance, instance)}/{pin}"
        else:
            place_name = names.get(node, node).replace("\\", "")
        if place_name not in places:
            sys.exit(f"spef_merge: no place for {place_name} of {net}")
        driver = (fields[0] == "*I" and direction == "O") or (fields[0] == "*P" and direction == "I")
        nodes.append((not driver, node, places[place_name]))
    nodes.sort()
    caps = {node: 0.0 for _, node, _ in nodes}
    ress = []
    joined = [nodes[0]]
    waiting = nodes[1:]
    while waiting:
        best = None
        for index, (_, node, (x, y)) in enumerate(waiting):
            for _, other, (u, v) in joined:
                length = abs(x - u) + abs(y - v)
                if best is None or length < best[0]:
                    best = (length, index, other)
        length, index, other = best
        item = waiting.pop(index)
        joined.append(item)
        caps[item[1]] += PF_PER_UM * length / 2
        caps[other] += PF_PER_UM * length / 2
        ress.append([other, item[1], f"{max(OHM_PER_UM * length, 0.01):.4g}"])
    return [[node, f"{cap:.6g}"] for node, cap in caps.items()], ress


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("removals", help="lines of: buffer kept_net joined_net")
    parser.add_argument("pins", help="lines of: instance/pin or port, x and y in um")
    parser.add_argument("output")
    args = parser.parse_args()

    head, names, ids, sections, order = parse(args.spef)
    places = read_pins(args.pins)
    with open(args.removals) as removals:
        entries = [line.split() for line in removals if line.strip()]

    def key_of(name):
        plain = name.replace("\\", "")
        if plain not in ids:
            sys.exit(f"spef_merge: {name} is not in {args.spef}")
        return ids[plain]

    # Join the connections in the order of removal; the buffer's pins leave them
    conns = {}
    gone = set()
    for buffer, kept_name, joined_name in entries:
        buffer_key, kept, joined = key_of(buffer), key_of(kept_name), key_of(joined_name)
        for key in (kept, joined):
            if key not in conns:
                conns[key] = read_section(sections[key])[0]
        conns[kept] = [line for line in conns[kept] + conns[joined]
                       if not line.split()[1].startswith(buffer_key + ":")]
        del conns[joined]
        gone.update((joined, buffer_key))
    rebuilt = set(conns)

    with open(args.output, "w") as output:
        output.write(head)
        for key in order:
            if key in gone:
                continue
            if key in rebuilt:
                caps, ress = spanning_tree(conns[key], places, names, names.get(key, key))
                output.write(write_section(key, conns[key], caps, ress))
                continue
            block = sections[key]
            touched = gone | rebuilt
            if touched.isdisjoint(NODE.findall(block)):
                output.write(block)
                continue
            own_conns, caps, ress = read_section(block)
            own = {line.split()[1] for line in own_conns}
            grounded = []
            for cap in caps:
                if len(cap) == 3:
                    mine, other = (cap[0], cap[1]) if cap[0].startswith(key + ":") or cap[0] in own else (cap[1], cap[0])
                    match = NODE.match(other)
                    if match and match.group(1) in touched:
                        cap = [mine, cap[2]]
                grounded.append(cap)
            output.write(write_section(key, own_conns, grounded, ress))
    print(f"spef_merge: {len(entries)} buffers removed, {len(rebuilt)} joined nets drawn from their pins, "
          f"wrote {args.output}")


if __name__ == "__main__":
    main()
