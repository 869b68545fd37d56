#!/usr/bin/env python3
"""Merge the parasitics of nets joined by removed buffers

Each line of the removal list names a removed buffer, the net that stays and the net that is
joined to it, in the order of removal. The joined net's wire is kept and tied to the staying
net's wire where the buffer stood, since the incremental route will join the two trees there.
"""
import argparse
import re
import sys

TIE_OHM = 0.01
NODE_NET = re.compile(r"(\*\d+):")


def parse(path):
    """Split a SPEF into its header, name map and D_NET sections"""
    with open(path) as spef:
        text = spef.read()
    start = text.index("*NAME_MAP")
    first_net = text.index("\n*D_NET", start) + 1
    header = text[:start]
    names = {}
    ids = {}
    for line in text[start:first_net].splitlines()[1:]:
        if line.startswith("*PORTS"):
            break
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1]
            ids[fields[1].replace("\\", "")] = fields[0]
    sections = {}
    order = []
    for block in text[first_net:].split("\n*D_NET ")[0:]:
        block = block if block.startswith("*D_NET") else "*D_NET " + block
        key = block.split(None, 2)[1]
        sections[key] = block
        order.append(key)
    return header, text[start:first_net], names, ids, sections, order


def read_section(block):
    """Connections, capacitances and resistances of one D_NET section"""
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
            fields = line.split()
            caps.append(fields[1:])
        elif part == "*RES":
            fields = line.split()
            ress.append(fields[1:])
    return conns, caps, ress


def write_section(key, conns, caps, ress):
    total = sum(float(cap[-1]) for cap in caps)
    lines = [f"*D_NET {key} {total:g}", "*CONN"]
    lines += conns
    lines.append("*CAP")
    lines += [f"{index} {' '.join(cap)}" for index, cap in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{index} {' '.join(res)} " for index, res in enumerate(ress, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("removals", help="lines of: buffer kept_net joined_net")
    parser.add_argument("output")
    args = parser.parse_args()

    header, name_map, names, ids, sections, order = parse(args.spef)
    with open(args.removals) as removals:
        entries = [line.split() for line in removals if line.strip()]

    nets = {}
    renamed = {}
    gone = set()
    kept_before = set()
    next_node = {}

    # Names are compared without their escapes, which the database and SPEF place differently
    def key_of(name):
        plain = name.replace("\\", "")
        if plain not in ids:
            sys.exit(f"spef_merge: {name} is not in {args.spef}")
        return ids[plain]

    def network(key):
        if key not in nets:
            nets[key] = read_section(sections[key])
            numbers = [int(node.rsplit(":", 1)[1]) for cap in nets[key][1] for node in cap[:-1]
                       if node.startswith(key + ":") and node.rsplit(":", 1)[1].isdigit()]
            next_node[key] = max(numbers, default=0) + 1
        return nets[key]

    def new_node(key):
        node = f"{key}:{next_node[key]}"
        next_node[key] += 1
        return node

    for buffer, kept_name, joined_name in entries:
        buffer_key = key_of(buffer)
        kept, joined = key_of(kept_name), key_of(joined_name)
        kept_conns, kept_caps, kept_ress = network(kept)
        joined_conns, joined_caps, joined_ress = network(joined)

        # Join the two networks through the buffer's pins, which become nodes of the kept net
        mapping = {}
        for cap in joined_caps:
            for node in cap[:-1]:
                if node.startswith(joined + ":") and node not in mapping:
                    mapping[node] = new_node(kept)
        tie = []
        for conns in (kept_conns, joined_conns):
            for line in conns:
                pin = line.split()[1]
                if pin.startswith(buffer_key + ":"):
                    tie.append(pin)
        for pin in tie:
            mapping[pin] = new_node(kept)
        if joined in kept_before:
            for node, mapped in list(renamed.items()):
                if mapped in mapping:
                    renamed[node] = mapping[mapped]
        renamed.update(mapping)
        kept_before.add(kept)
        gone.add(buffer_key)

        def rename(node):
            return mapping.get(node, node)

        conns = [line for line in kept_conns + joined_conns if line.split()[1] not in tie]
        caps = [[rename(node) for node in cap[:-1]] + [cap[-1]] for cap in kept_caps + joined_caps]
        ress = [[rename(res[0]), rename(res[1]), res[2]] for res in kept_ress + joined_ress]
        for pin in tie:
            if not any(mapping[pin] in cap[:-1] for cap in caps):
                caps.append([mapping[pin], "0"])
        if len(tie) == 2:
            ress.append([mapping[tie[0]], mapping[tie[1]], f"{TIE_OHM}"])
        nets[kept] = (conns, caps, ress)
        gone.add(joined)
        del nets[joined]

    # Write every section, with the coupling capacitances of other nets pointed at the renamed nodes
    with open(args.output, "w") as output:
        output.write(header)
        output.write(name_map)
        for key in order:
            if key in gone:
                continue
            if key in nets:
                conns, caps, ress = nets[key]
                caps = [[renamed.get(node, node) for node in cap[:-1]] + [cap[-1]] for cap in caps]
                output.write(write_section(key, conns, caps, ress))
                continue
            block = sections[key]
            if gone and not gone.isdisjoint(NODE_NET.findall(block)):
                conns, caps, ress = read_section(block)
                caps = [[renamed.get(node, node) for node in cap[:-1]] + [cap[-1]] for cap in caps]
                block = write_section(key, conns, caps, ress)
            output.write(block if block.endswith("\n\n") else block.rstrip("\n") + "\n\n")
    print(f"spef_merge: {len(entries)} buffers removed and their nets joined, wrote {args.output}")


if __name__ == "__main__":
    main()
