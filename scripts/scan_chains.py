#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py  Scan chain trace, chain file check and link cutting
# ---------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 4

SCAN_FLOP  = re.compile(r"sg13g2_sdf")
LATCH      = re.compile(r"sg13g2_dl[hl]")
BUFFER     = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER   = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")

STATEMENT  = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN        = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN     = re.compile(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
MODULE     = re.compile(r"^\s*module\s+(\w+)", re.M)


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
        match = MODULE.search(self.text)
        self.design = match.group(1) if match else None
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

    def clock_nets(self, ports):
        """Clock port of every net of the clock trees, which pass through
        buffers, inverters and clock gates."""
        clock = {}
        for port in ports:
            pending = [port]
            while pending:
                net = pending.pop()
                if net in clock:
                    continue
                clock[net] = port
                pending.extend(self.alias.get(net, []))
                for name, pin in self.loads.get(net, []):
                    master = self.masters[name]
                    outputs = self.pins[name]
                    if BUFFER.match(master) and pin == "A" and "X" in outputs:
                        pending.append(outputs["X"])
                    elif INVERTER.match(master) and pin == "A" and "Y" in outputs:
                        pending.append(outputs["Y"])
                    elif CLOCK_GATE.match(master) and pin == "CLK" and "GCLK" in outputs:
                        pending.append(outputs["GCLK"])
        return clock


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

def trace(netlist, chain, enable_tree):
    """Returns (flops, latches, inversions, error) for one chain, each latch
    as (flops before it, name)."""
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
            latches.append((len(flops), name))
        net = netlist.pins[name].get("Q")
        if net is None:
            return flops, latches, inversions, "%s has no Q connection" % name


# ---------------------------------------------------------------------------
# Scan chain file
# ---------------------------------------------------------------------------

SHIFT_PINS = ("scan_mode", "scan_en", "rst_n", "ring_rst_n")
CLOCKS     = ("clk", "ring_clk")


def plain(name):
    """Instance name without the backslash of a Verilog escaped identifier."""
    return name[1:] if name.startswith("\\") else name


class ChainFile:
    """The scan chain file written by the stitch stage. Format faults are
    collected in errors, each with its line number."""

    def __init__(self, path):
        self.design = None
        self.pins = {}
        self.clocks = {}
        self.chains = {}
        self.errors = []
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                try:
                    problem = self.record(fields)
                except (ValueError, IndexError):
                    problem = "unreadable field"
                if problem:
                    self.errors.append("line %d: %s: %s" % (number, problem, line.strip()))
        for chain, entry in sorted(self.chains.items()):
            if len(entry["flops"]) != entry["length"]:
                self.errors.append("chain %d has length %d and %d flop records"
                                   % (chain, entry["length"], len(entry["flops"])))
            for index, position in enumerate(entry["positions"], 1):
                if position != index:
                    self.errors.append("chain %d flop record %d has position %d" % (chain, index, position))
                    break
        for port in SHIFT_PINS:
            if port not in self.pins:
                self.errors.append("no pin record for %s" % port)
        for port in CLOCKS:
            if port not in self.clocks:
                self.errors.append("no clock record for %s" % port)

    def record(self, fields):
        keyword = fields[0]
        if keyword == "design" and len(fields) == 2:
            self.design = fields[1]
            return None
        if keyword == "pin" and len(fields) == 3:
            if fields[2] not in ("0", "1"):
                return "pin value is neither 0 nor 1"
            self.pins[fields[1]] = int(fields[2])
            return None
        if keyword == "clock" and len(fields) == 5:
            self.clocks[fields[1]] = tuple(float(field) for field in fields[2:])
            return None
        if keyword == "chain" and len(fields) == 6:
            chain = int(fields[1])
            if chain in self.chains:
                return "chain given twice"
            self.chains[chain] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]),
                                  "inverted": int(fields[5]), "flops": [], "positions": [], "latches": []}
            return None
        if keyword in ("flop", "lockup") and len(fields) == 5:
            chain, position, clock, name = int(fields[1]), int(fields[2]), fields[3], fields[4]
            if chain not in self.chains:
                return "%s before its chain record" % keyword
            entry = self.chains[chain]
            if keyword == "flop":
                entry["flops"].append((name, clock))
                entry["positions"].append(position)
            else:
                entry["latches"].append((position, name, clock))
            return None
        return "unknown record"


def compare(netlist, clocks, chain, traced, chain_file):
    """Differences between a traced chain and its records in the file."""
    flops, latches, inversions, error = traced
    if chain not in chain_file.chains:
        return ["chain %d is not in the file" % chain]
    if error is not None:
        return ["chain %d could not be traced, so it was not compared" % chain]
    entry = chain_file.chains[chain]
    found = []
    for field, value in (("scan_in", "scan_in[%d]" % chain), ("scan_out", "scan_out[%d]" % chain)):
        if entry[field] != value:
            found.append("chain %d %s is %s in the netlist, %s in the file" % (chain, field, value, entry[field]))
    if entry["length"] != len(flops):
        found.append("chain %d length is %d in the netlist, %d in the file" % (chain, len(flops), entry["length"]))
    if entry["inverted"] != inversions % 2:
        found.append("chain %d inverted is %d in the netlist, %d in the file" % (chain, inversions % 2, entry["inverted"]))

    # Order and clocks
    netlist_flops = [(plain(name), clocks.get(netlist.pins[name].get("CLK"), "unclocked")) for name in flops]
    differ = [position for position, (ours, theirs) in enumerate(zip(netlist_flops, entry["flops"]), 1)
              if ours != theirs]
    if differ:
        position = differ[0]
        ours, theirs = netlist_flops[position - 1], entry["flops"][position - 1]
        found.append("chain %d flop %d is %s (%s) in the netlist, %s (%s) in the file, %d of %d positions differ"
                     % (chain, position, ours[0], ours[1], theirs[0], theirs[1], len(differ), len(flops)))

    # Lockup latches
    netlist_latches = [(after, plain(name), clocks.get(netlist.pins[name].get("GATE_N"), "unclocked"))
                       for after, name in latches]
    if netlist_latches != entry["latches"]:
        def listed(latches):
            return ", ".join("%s after %d on %s" % (name, after, clock) for after, name, clock in latches) or "none"
        found.append("chain %d lockups are %s in the netlist, %s in the file"
                     % (chain, listed(netlist_latches), listed(entry["latches"])))
    return found


# ---------------------------------------------------------------------------
# Trace and comparison
# ---------------------------------------------------------------------------

def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    enable_tree = netlist.fanout_tree("scan_en")
    clocks = netlist.clock_nets(CLOCKS)
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    chain_file = ChainFile(arguments.chain_file)

    failures = []
    differences = list(chain_file.errors)
    if chain_file.design != netlist.design:
        differences.append("design is %s in the netlist, %s in the file" % (netlist.design, chain_file.design))
    on_chain = set()
    plusargs = []
    print("%-6s %7s %8s %9s  %-8s %s" % ("Chain", "Flops", "Lockups", "Inverted", "File", "Result"))
    for chain in range(CHAINS):
        traced = trace(netlist, chain, enable_tree)
        flops, latches, inversions, error = traced
        found = compare(netlist, clocks, chain, traced, chain_file)
        differences.extend(found)
        on_chain.update(flops)
        result = "ok" if error is None else error
        print("%-6d %7d %8d %9s  %-8s %s" % (chain, len(flops), len(latches), "yes" if inversions % 2 else "no",
                                             "differs" if found else "matches", result))
        if error is None:
            plusargs.append("+length%d=%d +invert%d=%d" % (chain, len(flops), chain, inversions % 2))
        else:
            failures.append("chain %d %s" % (chain, error))
            plusargs.append("+length%d=0 +invert%d=0" % (chain, chain))
    for chain in sorted(set(chain_file.chains) - set(range(CHAINS))):
        differences.append("chain %d is in the file, but the design has %d chains" % (chain, CHAINS))

    off_chain = sorted(scan_flops - on_chain)
    print("%-22s %7d" % ("Scan flops in netlist", len(scan_flops)))
    print("%-22s %7d" % ("Scan flops on chains", len(on_chain)))
    if off_chain:
        failures.append("%d scan flops on no chain, e.g. %s" % (len(off_chain), ", ".join(off_chain[:3])))

    # The testbench holds the shift pins at the values of the file.
    for port in SHIFT_PINS:
        if port in chain_file.pins:
            plusargs.append("+%s=%d" % (port, chain_file.pins[port]))

    with open(arguments.plusargs, "w") as output:
        output.write(" ".join(plusargs) + "\n")
    for failure in failures:
        print("SCAN TRACE FAIL: " + failure)
    for difference in differences:
        print("SCAN CHAIN FILE FAIL: " + difference)
    print("SCAN TRACE " + ("FAIL" if failures else "PASS"))
    print("SCAN CHAIN FILE " + ("FAIL" if differences else "PASS") + ": " + arguments.chain_file)
    return 1 if failures or differences else 0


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
    tracer = commands.add_parser("trace", help="compare the chains with the chain file and write the testbench plusargs")
    tracer.add_argument("netlist")
    tracer.add_argument("chain_file")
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
