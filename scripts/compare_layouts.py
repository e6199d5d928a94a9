#!/usr/bin/env python3
"""Compares a replayed layout with a finished one, statement by statement, and fails on any difference.

Both DEFs are read into their statements with whitespace normalised. Components, pins, nets and the other named
sections are compared by name, the vias where a net uses them, and FILLS as a set of shapes, because a fill planner
that removes fill writes the section again in statements of its own. With --names, the instance and net names of
the replayed layout are first taken back through the map that renamed its start (scripts/rename_block.py).
"""
import argparse
import re
import sys

NAMED = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES")
SECTIONS = NAMED + ("FILLS", "BLOCKAGES", "REGIONS", "GROUPS", "SLOTS", "SCANCHAINS", "STYLES")


def read_names(path):
    instances, nets = {}, {}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != "#lihir names 1":
            sys.exit(f"compare_layouts: {path} is not a name map")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("instance", "net"):
                sys.exit(f"compare_layouts: {path}:{number}: cannot read the line")
            # The map goes from the old name to the new one, and the comparison takes the new one back.
            (instances if fields[0] == "instance" else nets)[fields[2]] = fields[1]
    return instances, nets


def rename(name, statement, instances, nets):
    """One statement's tokens with the names of the map taken back."""
    if name in ("COMPONENTS",):
        return [statement[0], instances.get(statement[1], statement[1])] + statement[2:]
    if name == "PINS":
        return [nets.get(token, token) if index and statement[index - 1] == "NET" else token
                for index, token in enumerate(statement)]
    if name in ("NETS", "SPECIALNETS"):
        out = [statement[0], nets.get(statement[1], statement[1]) if name == "NETS" else statement[1]]
        index = 2
        # The connections stand before the first option.
        while index < len(statement) and statement[index] != "+":
            if statement[index] == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                owner = statement[index + 1]
                out += ["(", owner if owner in ("PIN", "*") else instances.get(owner, owner),
                        statement[index + 2], ")"]
                index += 4
                continue
            out.append(statement[index])
            index += 1
        return out + statement[index:]
    return statement


def read_def(path, instances=None, nets=None):
    tokens = open(path).read().split()
    loose, sections, fills = [], {}, set()
    index = 0
    while index < len(tokens) and tokens[index:index + 2] != ["END", "DESIGN"]:
        word = tokens[index]
        if word == "PROPERTYDEFINITIONS":
            stop = index + 1
            while tokens[stop:stop + 2] != ["END", "PROPERTYDEFINITIONS"]:
                stop += 1
            loose.append(" ".join(tokens[index:stop + 2]))
            index = stop + 2
            continue
        end = tokens.index(";", index)
        if word in SECTIONS:
            name = word
            index = end + 1
            statements = sections.setdefault(name, {})
            layer = None
            while tokens[index:index + 2] != ["END", name]:
                stop = tokens.index(";", index)
                statement = tokens[index:stop]
                if instances is not None:
                    statement = rename(name, statement, instances, nets)
                if name == "FILLS":
                    for at, token in enumerate(statement):
                        if token == "LAYER":
                            layer = statement[at + 1]
                        if token == "RECT":
                            fills.add((layer, *statement[at + 2:at + 4], *statement[at + 6:at + 8]))
                else:
                    key = statement[1] if name in NAMED else " ".join(statement)
                    if key in statements:
                        sys.exit(f"compare_layouts: {path}: two {name} statements of {key}")
                    statements[key] = " ".join(statement)
                index = stop + 1
            index += 2
            continue
        loose.append(" ".join(tokens[index:end + 1]))
        index = end + 1
    return loose, sections, fills


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("replayed")
    parser.add_argument("finished")
    parser.add_argument("--names", help="the map that renamed the replayed layout's start")
    args = parser.parse_args()

    instances, nets = read_names(args.names) if args.names else ({}, {})
    replayed = read_def(args.replayed, instances, nets)
    finished = read_def(args.finished)
    problems = []
    if replayed[0] != finished[0]:
        differing = [pair for pair in zip(replayed[0], finished[0]) if pair[0] != pair[1]]
        problems.append(f"the statements outside the sections differ, {differing[:1]} first")
    for name in sorted(set(replayed[1]) | set(finished[1])):
        if name == "VIAS":
            continue
        ours, theirs = replayed[1].get(name, {}), finished[1].get(name, {})
        differing = sorted(key for key in set(ours) | set(theirs) if ours.get(key) != theirs.get(key))
        if differing:
            problems.append(f"{name}: {len(differing)} statements differ, {', '.join(differing[:3])} first")

    # Vias are compared where a net uses them. A take-back leaves the definition of a via that no net uses any more.
    used_tokens = " ".join(list(replayed[1].get("NETS", {}).values()) + list(finished[1].get("NETS", {}).values()))
    ours, theirs = replayed[1].get("VIAS", {}), finished[1].get("VIAS", {})
    used = set(used_tokens.split()) & (set(ours) | set(theirs))
    differing = sorted(name for name in used if ours.get(name) != theirs.get(name))
    if differing:
        problems.append(f"VIAS: {len(differing)} used vias differ, {', '.join(differing[:3])} first")
    if replayed[2] != finished[2]:
        problems.append(f"FILLS: {len(replayed[2] - finished[2])} shapes only in the replay, "
                        f"{len(finished[2] - replayed[2])} only in the finished layout")

    print(f"compare_layouts: {len(replayed[1].get('COMPONENTS', {}))} components, "
          f"{len(replayed[1].get('NETS', {}))} nets, {len(used)} vias in use and {len(replayed[2])} fill shapes "
          f"compared" + (f", {len(instances)} instance and {len(nets)} net names taken back" if args.names else ""))
    for problem in problems[:20]:
        print(f"compare_layouts: {problem}")
    if problems:
        print(f"compare_layouts: FAILED, {len(problems)} differences")
        sys.exit(1)
    print("compare_layouts: the layouts are the same")


if __name__ == "__main__":
    main()
