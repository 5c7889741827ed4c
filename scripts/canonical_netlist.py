#!/usr/bin/env python3
"""Give a synthesis netlist's pass-through buffers canonical instance names.

Yosys inserts a buffer for each wire that is only an alias of another
(insbuf), and the order in which these buffers receive their instance
names changes from run to run: runs of one commit gave netlists with the
same buffers and connections, in which up to 21 instance names carried
other buffers. The layout follows the netlist's order, so the rebuilt
layouts and views differed.

Yosys's insbuf runs last, so these buffers carry the highest generated
instance names (_N_), one after the other. This script takes that trailing
block: from the highest generated name downwards, every buffer whose output
drives a named wire or port (a name that Yosys did not generate), up to the
first instance that is not one. It sorts the block's connections by output
net, then input net and cell, and hands them out to the block's instance
names in ascending order. Every other line of the netlist is kept, so the
other instances keep their names and their order. The result depends only
on the set of buffers and their connections, not on the order in which
Yosys named them. (Renaming every such buffer of the netlist, 1,518 in
release 1.0, changed the placement's result; the block holds 62.)

Usage: canonical_netlist.py NETLIST [--check]
  rewrites NETLIST in place and prints how many buffers moved; with
  --check, writes nothing and exits 1 if the netlist is not canonical.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(
    r"^  (?P<cell>sg13g2_buf_\d+) (?P<name>_\d+_) \(\n"
    r"    \.A\((?P<a>[^\n]*)\),\n"
    r"    \.X\((?P<x>[^\n]*)\)\n"
    r"  \);\n",
    re.MULTILINE,
)
GENERATED = re.compile(r"^_\d+_$")


def net_name(text):
    return text.strip()


def is_named(net):
    # Yosys writes generated wires as _N_; escaped names start with a
    # backslash, and ports and plain wires are identifiers of their own.
    return not GENERATED.match(net)


def canonical(text):
    buffers = [m for m in INSTANCE.finditer(text)]
    numbers = {}
    for match in re.finditer(r"^  \S+ _(\d+)_ \(", text, re.MULTILINE):
        numbers[int(match.group(1))] = match.start()
    by_start = {m.start(): m for m in buffers}
    matches = []
    for number in sorted(numbers, reverse=True):
        m = by_start.get(numbers[number])
        if m is None or not is_named(net_name(m.group("x"))):
            break
        matches.append(m)
    matches.sort(key=lambda m: m.start())
    if not matches:
        raise SystemExit("canonical_netlist: no trailing block of pass-through buffers; the netlist format is not the one expected")
    names = sorted((m.group("name") for m in matches), key=lambda n: int(n.strip("_")))
    entries = sorted(
        ((net_name(m.group("x")), net_name(m.group("a")), m.group("cell"), m.group("a"), m.group("x"))
         for m in matches),
    )
    if len(set(names)) != len(names):
        raise SystemExit("canonical_netlist: an instance name occurs twice")
    assignment = {name: entry for name, entry in zip(names, entries)}
    pieces = []
    last = 0
    moved = 0
    for m in matches:
        x, _, cell, a_text, x_text = assignment[m.group("name")]
        block = f"  {cell} {m.group('name')} (\n    .A({a_text}),\n    .X({x_text})\n  );\n"
        if block != m.group(0):
            moved += 1
        pieces.append(text[last:m.start()])
        pieces.append(block)
        last = m.end()
    pieces.append(text[last:])
    return "".join(pieces), len(matches), moved


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args(argv)
    text = args.netlist.read_text()
    result, count, moved = canonical(text)
    if args.check:
        if moved:
            print(f"canonical_netlist: {args.netlist}: {moved} of {count} pass-through buffers are not in canonical order")
            return 1
        print(f"canonical_netlist: {args.netlist}: {count} pass-through buffers in canonical order")
        return 0
    args.netlist.write_text(result)
    print(f"canonical_netlist: {args.netlist}: {count} pass-through buffers, {moved} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
