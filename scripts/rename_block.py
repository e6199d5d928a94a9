#!/usr/bin/env python3
"""Renames every generated instance and net of a routed block, in its DEF and its netlist alike.

A new synthesis and a new run of the flow number their combinational cells, internal nets, buffers, clock tree,
tie cells and fillers afresh, while ports, registers named from the RTL, SRAM instances and the nets that the RTL
names keep their names. Each generated name here takes the number of another name of its own form, so that every
one of them changes and no two collide. The map of old to new names is written for the comparison that follows a
replay.
"""
import argparse
import random
import re
import sys

# Instance names of the flow and of synthesis, as the engine knows them (core/changes.cpp, isGeneratedInstanceName)
FLOW_PREFIXES = ("clkbuf_", "clkload", "rebuffer", "split", "wire", "max_cap", "max_length", "ANTENNA", "hold",
                 "input", "output", "fanout", "place", "load_slew", "delaybuf", "lihir_", "FILLER_", "TAP_", "PHY_",
                 "tie")
GENERATED_NET = re.compile(r"(_\d+_|net\d+|clknet_.*)")
LAST_NUMBER = re.compile(r"(\d+)(?!.*\d)")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


def fail(message):
    print(f"rename_block: {message}", file=sys.stderr)
    sys.exit(1)


def generated_instance(name, instances):
    leaf = name.rsplit("/", 1)[-1]
    if not leaf or leaf.startswith("$"):
        return True
    if re.fullmatch(r"_\d+_", leaf):
        return True
    if re.search(r"__\d+$", leaf):
        return True
    if leaf.startswith(FLOW_PREFIXES):
        return True
    # A tie cell is named after the instance that it feeds and a number.
    owner = re.fullmatch(r"(.+)_\d+", name)
    return bool(owner and owner.group(1) in instances)


def renumber(names, rng, taken):
    """Maps each name to another of the same form, the form being the name with its last number left out."""
    groups = {}
    for name in sorted(names):
        match = LAST_NUMBER.search(name)
        if not match:
            fail(f"the generated name {name} has no number to change")
        groups.setdefault((name[:match.start()], name[match.end():]), []).append(name)
    mapping = {}
    for (head, tail), members in sorted(groups.items()):
        if len(members) > 1:
            order = members[:]
            rng.shuffle(order)
            for index, name in enumerate(order):
                mapping[name] = order[(index + 1) % len(order)]
            continue
        number = int(LAST_NUMBER.search(members[0]).group(1)) + 100000
        while f"{head}{number}{tail}" in taken:
            number += 1
        mapping[members[0]] = f"{head}{number}{tail}"
    return mapping


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    begin = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.find(f"\nEND {name}\n")
    if not begin or end < 0:
        fail(f"the DEF has no {name} section")
    return begin.end(), end + 1


def rename_def(text, instances, nets):
    # COMPONENTS
    first, last = section(text, "COMPONENTS")
    body = re.sub(r"^(\s*-\s+)(\S+)", lambda m: m.group(1) + instances.get(m.group(2), m.group(2)),
                  text[first:last], flags=re.M)
    text = text[:first] + body + text[last:]

    # PINS
    first, last = section(text, "PINS")
    body = re.sub(r"(\+\s+NET\s+)(\S+)", lambda m: m.group(1) + nets.get(m.group(2), m.group(2)), text[first:last])
    text = text[:first] + body + text[last:]

    # NETS AND SPECIALNETS
    # The connections stand before the first option of a statement.
    def statement(match):
        whole = match.group(0)
        plus = re.search(r"\s\+\s", whole)
        head, rest = (whole[:plus.start()], whole[plus.start():]) if plus else (whole, "")
        head = re.sub(r"^(\s*-\s+)(\S+)", lambda m: m.group(1) + nets.get(m.group(2), m.group(2)), head)
        head = re.sub(r"\(\s+(\S+)\s+(\S+)\s+\)",
                      lambda m: m.group(0) if m.group(1) in ("PIN", "*")
                      else f"( {instances.get(m.group(1), m.group(1))} {m.group(2)} )", head)
        return head + rest

    for name in ("SPECIALNETS", "NETS"):
        first, last = section(text, name)
        body = re.sub(r"^\s*-\s[^;]*;", statement, text[first:last], flags=re.M)
        text = text[:first] + body + text[last:]
    return text


def rename_verilog(text, instances, nets):
    cells = {plain(old): plain(new) for old, new in instances.items()}
    wires = {plain(old): plain(new) for old, new in nets.items()}

    def swap(table):
        def replace(match):
            token = match.group(0)
            escaped = token.startswith("\\")
            name = token[1:] if escaped else token
            if name not in table:
                return token
            new = table[name]
            if SIMPLE.fullmatch(new):
                return new
            return "\\" + new + ("" if escaped else " ")
        return replace

    # A pin name follows a dot, so only identifiers after no dot are nets.
    net_token = re.compile(r"(?<![.\w$\\])(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
    out = []
    count = 0
    for chunk in re.split(r"(?<=;)", text):
        words = chunk.split()
        if not words or words[0] in ("module", "input", "output", "inout", "endmodule"):
            out.append(chunk)
            continue
        if words[0] in ("wire", "assign"):
            out.append(net_token.sub(swap(wires), chunk))
            continue
        match = re.match(r"(\s*\S+\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*)", chunk, re.S)
        if not match:
            fail(f"cannot read the netlist statement {chunk.strip()[:60]}")
        instance = IDENTIFIER.sub(swap(cells), match.group(2))
        count += instance != match.group(2)
        out.append(match.group(1) + instance + net_token.sub(swap(wires), match.group(3)))
    return "".join(out), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-verilog", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    layout = open(args.layout).read()
    netlist = open(args.verilog).read()
    first, last = section(layout, "COMPONENTS")
    instances = re.findall(r"^\s*-\s+(\S+)\s", layout[first:last], re.M)
    first, last = section(layout, "NETS")
    net_names = re.findall(r"^\s*-\s+(\S+)", layout[first:last], re.M)
    known = set(instances)
    rng = random.Random(args.seed)
    instance_map = renumber([name for name in instances if generated_instance(name, known)], rng, known)
    net_map = renumber([name for name in net_names if GENERATED_NET.fullmatch(name)], rng, set(net_names))

    renamed_layout = rename_def(layout, instance_map, net_map)
    renamed_netlist, cells = rename_verilog(netlist, instance_map, net_map)

    # CHECKS
    # The netlist and the DEF must name the same logic cells and nets afterwards, and every generated name changed.
    first, last = section(renamed_layout, "COMPONENTS")
    after = set(re.findall(r"^\s*-\s+(\S+)\s", renamed_layout[first:last], re.M))
    if len(after) != len(instances) or any(new not in after for new in instance_map.values()):
        fail("the renamed DEF lost or doubled a component")
    if any(old == new for old, new in list(instance_map.items()) + list(net_map.items())):
        fail("a generated name kept its name")
    declared = {plain(name) for name in after}
    for instance in re.findall(r"^\s*(?!module\b)\w+\s+\\?(\S+)\s*\(", renamed_netlist, re.M):
        if instance not in declared:
            fail(f"the renamed netlist has the instance {instance}, which the renamed DEF lacks")

    open(args.out_def, "w").write(renamed_layout)
    open(args.out_verilog, "w").write(renamed_netlist)
    with open(args.map, "w") as out:
        out.write("#lihir names 1\n")
        for kind, table in (("instance", instance_map), ("net", net_map)):
            for old, new in sorted(table.items()):
                out.write(f"{kind}\t{old}\t{new}\n")
    print(f"rename_block: {len(instance_map)} of {len(instances)} instances and {len(net_map)} of "
          f"{len(net_names)} nets renamed, {cells} netlist cells among them")


if __name__ == "__main__":
    main()
