#!/usr/bin/env python3
"""Give a synthesis netlist's pass-through buffers canonical instance names.

Yosys inserts a buffer for each wire that is only an alias of another
(insbuf), and the order in which these buffers receive their instance
names changes from run to run: runs of one commit gave netlists with the
same buffers and connections, in which up to 21 instance names carried
other buffers. The layout follows the netlist's order, so the rebuilt
layouts and views differed.

This script takes every buffer instance with a generated name (_N_) whose
output drives a named wire or port (a name that Yosys did not generate),
sorts their connections by output net, then input net and cell, and hands
them out to the same instance names in ascending order. Every other line
of the netlist is kept. The result depends only on the set of buffers and
their connections, not on the order in which Yosys named them.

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
    matches = [m for m in INSTANCE.finditer(text) if is_named(net_name(m.group("x")))]
    if not matches:
        raise SystemExit("canonical_netlist: no pass-through buffers found; the netlist format is not the one expected")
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
