#!/usr/bin/env python3
# Routed nets of a metal-only change
#
# Compares the NETS sections of two DEFs, the base and the changed layout,
# and lists each net that was added or removed or whose connections or
# wiring differ. With --patch-log it also holds that list to the nets that
# the patch stage says it routes again ("patch: N nets to route: ..."), and
# fails on a net beyond that list or a listed net that did not change.
#
# A DEF that cannot be read fails: no NETS section, a net statement without
# its end, a net named twice, or a net count other than the section's header.

import argparse
import re
import sys


def fail(message):
    print(f"compare_routes: FAIL: {message}", flush=True)
    sys.exit(1)


def read_nets(path):
    """Return {net: (connections, wiring pieces)} and the text outside NETS."""
    nets = {}
    outside = []
    declared = None
    statement = []
    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        inside = False
        ended = False
        for line in handle:
            if not inside:
                match = re.match(r"NETS (\d+) ;", line)
                if match and not ended:
                    declared = int(match.group(1))
                    inside = True
                else:
                    outside.append(line)
                continue
            if line.startswith("END NETS"):
                if statement:
                    fail(f"{path}: net statement without its end: {statement[0][:80]}")
                inside = False
                ended = True
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                fail(f"{path}: unparsed net statement: {text[:80]}")
            name = words[1]
            if name in nets:
                fail(f"{path}: net {name} is named twice")
            head, _, rest = text.partition(" + ")
            connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
            wiring = ()
            routed = re.search(r"\+ ROUTED (.*?)(?= \+ [A-Z]+ | ;$)", text)
            if routed:
                wiring = tuple(sorted(piece.strip() for piece in routed.group(1).split(" NEW ")))
            nets[name] = (connections, wiring, text)
    if declared is None:
        fail(f"{path}: no NETS section")
    if inside:
        fail(f"{path}: the NETS section has no end")
    if len(nets) != declared:
        fail(f"{path}: {len(nets)} nets, but the NETS section declares {declared}")
    return nets, outside


def patch_nets(path):
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = [line for line in lines if re.match(r"patch: \d+ nets to route:", line)]
    if len(found) != 1:
        fail(f"{path}: {len(found)} lines 'patch: N nets to route:', not one")
    count, names = re.match(r"patch: (\d+) nets to route:(.*)", found[0]).groups()
    names = names.split()
    if len(names) != int(count) or len(set(names)) != len(names):
        fail(f"{path}: the line names {len(set(names))} nets, not {count}")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="List the nets that a metal-only change routed again")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--patch-log", help="log of the patch stage, whose list of nets must match")
    arguments = parser.parse_args()

    base, base_outside = read_nets(arguments.base)
    changed, changed_outside = read_nets(arguments.changed)
    listed = patch_nets(arguments.patch_log) if arguments.patch_log else None
    print(f"compare_routes: base    {arguments.base}: {len(base)} nets")
    print(f"compare_routes: changed {arguments.changed}: {len(changed)} nets")

    counts = {"added": 0, "removed": 0, "connections and wiring": 0, "connections": 0,
              "wiring": 0, "other": 0}
    differ = set()
    for name in sorted(set(base) | set(changed)):
        if name not in base:
            counts["added"] += 1
            print(f"  added    {name:40s} {len(changed[name][1]):4d} pieces")
        elif name not in changed:
            counts["removed"] += 1
            print(f"  removed  {name:40s} {len(base[name][1]):4d} pieces")
        elif base[name][2] != changed[name][2]:
            what = [part for part, index in (("connections", 0), ("wiring", 1))
                    if base[name][index] != changed[name][index]]
            kind = " and ".join(what) if what else "other"
            counts[kind] += 1
            print(f"  changed  {name:40s} {len(base[name][1]):4d} -> {len(changed[name][1]):4d} pieces, "
                  f"{kind}")
        else:
            continue
        differ.add(name)
    summary = ", ".join(f"{value} {key}" for key, value in counts.items() if value)
    print(f"compare_routes: {len(differ)} nets differ ({summary or 'none'})")
    same_outside = base_outside == changed_outside
    print(f"compare_routes: text outside the NETS section {'equal' if same_outside else 'differs'}")

    if listed is None:
        return 0
    beyond = sorted(differ - listed)
    unchanged = sorted(listed - differ)
    print(f"compare_routes: the patch log lists {len(listed)} nets")
    print(f"compare_routes: beyond the patch's list: {' '.join(beyond) or 'none'}")
    print(f"compare_routes: listed but unchanged: {' '.join(unchanged) or 'none'}")
    if beyond or unchanged:
        fail("the changed nets differ from the patch's list")
    print("compare_routes: PASS: the changed nets are the patch's list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
