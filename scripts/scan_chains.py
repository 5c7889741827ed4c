#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py  Scan chain tracing and link cutting on netlists
# ---------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 4

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH     = re.compile(r"sg13g2_dl[hl]")
BUFFER    = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER  = re.compile(r"sg13g2_inv")

STATEMENT = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN       = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN    = re.compile(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        self.text = open(path).read()
        body = self.text.split("endmodule")[0]
        for statement in body.split(";"):
            match = ASSIGN.match(statement)
            if match:
                self.alias.setdefault(match.group(2), []).append(match.group(1))
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master, name, connections = match.groups()
            self.masters[name] = master
            self.pins[name] = {pin: net for pin, net in PIN.findall(connections) if net}
            for pin, net in self.pins[name].items():
                self.loads.setdefault(net, []).append((name, pin))

    def sinks(self, net):
        """Scan loads behind a net, through buffers and inverters: a list of
        (instance or port, pin, inversions, buffers passed)."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, inversions, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append((net, None, inversions, depth))
            for other in self.alias.get(net, []):
                pending.append((other, inversions, depth))
            for name, pin in self.loads.get(net, []):
                master = self.masters[name]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((name, pin, inversions, depth))
                elif LATCH.match(master) and pin == "D":
                    found.append((name, pin, inversions, depth))
                elif BUFFER.match(master) and pin == "A" and "X" in self.pins[name]:
                    pending.append((self.pins[name]["X"], inversions, depth + 1))
                elif INVERTER.match(master) and pin == "A" and "Y" in self.pins[name]:
                    pending.append((self.pins[name]["Y"], inversions + 1, depth + 1))
        return found

    def fanout_tree(self, net):
        """Nets reached from a net through buffers alone."""
        tree = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in tree:
                continue
            tree.add(net)
            pending.extend(self.alias.get(net, []))
            for name, pin in self.loads.get(net, []):
                if BUFFER.match(self.masters[name]) and pin == "A" and "X" in self.pins[name]:
                    pending.append(self.pins[name]["X"])
        return tree


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

def trace(netlist, chain, enable_tree):
    """Returns (flops, latches, inversions, error) for one chain."""
    flops = []
    latches = []
    inversions = 0
    net = "scan_in[%d]" % chain
    visited = set()
    while True:
        sinks = netlist.sinks(net)
        if len(sinks) == 0:
            where = flops[-1] if flops else "scan_in[%d]" % chain
            return flops, latches, inversions, "ends at %s after %d flops, no scan load" % (where, len(flops))
        if len(sinks) > 1:
            names = ", ".join(sink[0] for sink in sinks[:4])
            return flops, latches, inversions, "forks after %d flops into %s" % (len(flops), names)
        name, pin, inverted, _ = sinks[0]
        inversions += inverted
        if name.startswith("scan_out["):
            if name != "scan_out[%d]" % chain:
                return flops, latches, inversions, "ends at %s" % name
            return flops, latches, inversions, None
        if name in visited:
            return flops, latches, inversions, "loops back to %s" % name
        visited.add(name)
        if pin == "SCD":
            if netlist.pins[name].get("SCE") not in enable_tree:
                return flops, latches, inversions, "flop %s has SCE off the scan_en tree" % name
            flops.append(name)
        else:
            latches.append(name)
        net = netlist.pins[name].get("Q")
        if net is None:
            return flops, latches, inversions, "%s has no Q connection" % name


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    enable_tree = netlist.fanout_tree("scan_en")
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}

    failures = []
    on_chain = set()
    plusargs = []
    print("%-6s %7s %8s %9s  %s" % ("Chain", "Flops", "Lockups", "Inverted", "Result"))
    for chain in range(CHAINS):
        flops, latches, inversions, error = trace(netlist, chain, enable_tree)
        on_chain.update(flops)
        result = "ok" if error is None else error
        print("%-6d %7d %8d %9s  %s" % (chain, len(flops), len(latches), "yes" if inversions % 2 else "no", result))
        if error is None:
            plusargs.append("+length%d=%d +invert%d=%d" % (chain, len(flops), chain, inversions % 2))
        else:
            failures.append("chain %d %s" % (chain, error))
            plusargs.append("+length%d=0 +invert%d=0" % (chain, chain))

    off_chain = sorted(scan_flops - on_chain)
    print("%-22s %7d" % ("Scan flops in netlist", len(scan_flops)))
    print("%-22s %7d" % ("Scan flops on chains", len(on_chain)))
    if off_chain:
        failures.append("%d scan flops on no chain, e.g. %s" % (len(off_chain), ", ".join(off_chain[:3])))

    with open(arguments.plusargs, "w") as output:
        output.write(" ".join(plusargs) + "\n")
    for failure in failures:
        print("SCAN TRACE FAIL: " + failure)
    if failures:
        return 1
    print("SCAN TRACE PASS")
    return 0


# ---------------------------------------------------------------------------
# Broken copy
# ---------------------------------------------------------------------------

def command_cut(arguments):
    netlist = Netlist(arguments.netlist)
    enable_tree = netlist.fanout_tree("scan_en")
    flops, _, _, error = trace(netlist, arguments.chain, enable_tree)
    if error is not None or arguments.position >= len(flops):
        print("cannot cut chain %d at flop %d: %s" % (arguments.chain, arguments.position, error or "chain too short"))
        return 1
    victim = flops[arguments.position]

    # Only the victim's own instance statement is edited.
    head = re.escape(netlist.masters[victim]) + r"\s+" + re.escape(victim) + r"\s*\("
    match = re.search(head, netlist.text)
    end = netlist.text.index(";", match.end())
    statement = netlist.text[match.start():end]
    edited, count = re.subn(r"\.SCD\s*\(\s*(\\\S+|[^()\s]+)\s*\)", ".SCD(1'b0)", statement)
    if count != 1:
        print("SCD of %s not found" % victim)
        return 1
    with open(arguments.output, "w") as output:
        output.write("// Generated by scripts/scan_chains.py from %s: SCD of chain %d flop %d (%s) tied low\n"
                     % (arguments.netlist, arguments.chain, arguments.position, victim))
        output.write(netlist.text[:match.start()] + edited + netlist.text[end:])
    print("Cut chain %d before flop %d (%s)" % (arguments.chain, arguments.position, victim))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a monza_ddp netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace", help="print the chains and write the testbench plusargs")
    tracer.add_argument("netlist")
    tracer.add_argument("plusargs")
    cutter = commands.add_parser("cut", help="write a copy with one flop's SCD tied low")
    cutter.add_argument("netlist")
    cutter.add_argument("output")
    cutter.add_argument("--chain", type=int, default=2)
    cutter.add_argument("--position", type=int, default=600)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_cut(arguments)


if __name__ == "__main__":
    sys.exit(main())
