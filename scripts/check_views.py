# ---------------------------------------------------------------------------
# check_views.py  Agreement between the hand-off views
# ---------------------------------------------------------------------------

# Runs inside OpenROAD's Python (openroad -python), which provides odb for
# the final database:
#   openroad -no_init -python -exit scripts/check_views.py \
#       --views DIR --database 6_final.odb --design monza_ddp --constraints constraints

import argparse
import re
import sys
from pathlib import Path

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout",
              "I": "input", "O": "output", "B": "inout"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
SETUP_TYPES     = ("setup_", "recovery_")
HOLD_TYPES      = ("hold_", "removal_")

failures = []


def result(passed, name, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<36} {detail}".rstrip())
    if not passed:
        failures.append(name)


def short_list(names, limit=12):
    names = sorted(names)
    shown = " ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

def read_lef(path):
    macro, size, origin = None, None, None
    pins = {}
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = DIRECTIONS.get(words[1].upper(), words[1].lower())
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1].upper()
    return macro, size, origin or (0.0, 0.0), pins


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            # Simple attributes hold one word or one quoted string, and the
            # writer leaves out some semicolons.
            stack[-1].attributes.setdefault(name, []).append(tokens[index + 2].strip('"'))
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            arguments = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(name, []).append(" ".join(arguments))
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            index += 1
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


def table_maximum(group):
    values = []
    for text in group.attributes.get("values", []):
        values += [float(word) for word in re.split(r"[\s,]+", text.replace('"', " ")) if word]
    return max(values) if values else None


def nominal_conditions(path):
    conditions = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-+0-9.eE]+)", line)
            if match:
                conditions[match.group(1)] = match.group(2)
            if len(conditions) == 2 or re.match(r"\s*cell\s*\(", line):
                break
    if len(conditions) != 2:
        raise ValueError(f"{path} gives no nominal voltage and temperature")
    return conditions


def liberty_view(path, design):
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.names == [design]]
    if len(cells) != 1:
        raise ValueError(f"{path} has no single cell {design}")
    pins = {}
    for pin, direction_default in [(pin, None) for pin in cells[0].find("pin")] + \
            [(pin, bus.attributes.get("direction", [None])[0])
             for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        direction = pin.attributes.get("direction", [direction_default])[0]
        arcs = {}
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", [""])[0]
            kind = timing.attributes.get("timing_type", ["combinational"])[0]
            delays = [table_maximum(table) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            delays = [delay for delay in delays if delay is not None]
            arcs[(related, kind)] = max(delays) if delays else None
        pins[pin.names[0]] = {
            "direction": direction,
            "clock": pin.attributes.get("clock", ["false"])[0] == "true",
            "arcs": arcs,
        }
    conditions = {key: library.attributes.get(key, ["?"])[0]
                  for key in ("nom_voltage", "nom_temperature")}
    return library.names[0], pins, conditions


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
INSTANCE    = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS    = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def read_netlist(path):
    module = None
    ports = {}
    masters = {}
    with open(path) as file:
        for line in file:
            if module is None:
                match = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
                if match:
                    module = match.group(1)
                continue
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return module, ports, masters


# ---------------------------------------------------------------------------
# SPEF header and GDS
# ---------------------------------------------------------------------------

def read_spef_ports(path):
    design = None
    names = {}
    ports = {}
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                break
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and not re.match(r"^\*\d+$", words[0]):
                section = None
            elif section == "*NAME_MAP" and len(words) >= 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = DIRECTIONS.get(words[1], words[1])
    return design, ports


def gds_has_structure(path, name):
    data = Path(path).read_bytes()
    encoded = name.encode()
    padded = encoded + (b"\0" if len(encoded) % 2 else b"")
    record = (len(padded) + 4).to_bytes(2, "big") + b"\x06\x06" + padded
    return record in data


# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

def read_database(path):
    import odb
    database = odb.dbDatabase.create()
    database = odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    signals, supplies = {}, set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies.add(bterm.getName())
        else:
            signals[bterm.getName()] = DIRECTIONS[bterm.getIoType()]

    masters = {}
    scan_flops = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        masters[master.getName()] = masters.get(master.getName(), 0) + 1
        if master.isSequential() and master.findMTerm("SCE") is not None:
            scan_flops += 1

    # An output is registered when a sequential cell drives it through
    # buffers and inverters only.
    registered, combinational = set(), set()
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getName() not in signals:
            continue
        net = bterm.getNet()
        kind = combinational
        for _ in range(64):
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
            if len(drivers) != 1:
                break
            instance = drivers[0].getInst()
            master = instance.getMaster()
            if master.isSequential():
                kind = registered
                break
            inputs = [mterm for mterm in master.getMTerms()
                      if mterm.getIoType() == "INPUT" and mterm.getSigType() in ("SIGNAL", "CLOCK")]
            if len(inputs) != 1:
                break
            net = instance.findITerm(inputs[0].getName()).getNet()
        kind.add(bterm.getName())

    return {
        "name": block.getName(),
        "die": ((die.xMax() - die.xMin()) / units, (die.yMax() - die.yMin()) / units),
        "origin": (die.xMin() / units, die.yMin() / units),
        "units": units,
        "signals": signals,
        "supplies": supplies,
        "masters": masters,
        "scan_flops": scan_flops,
        "registered": registered,
        "combinational": combinational,
    }


# ---------------------------------------------------------------------------
# Comparisons
# ---------------------------------------------------------------------------

def compare_pins(name, reference, other):
    missing = set(reference) - set(other)
    extra = set(other) - set(reference)
    turned = {pin for pin in set(reference) & set(other) if reference[pin] != other[pin]}
    details = []
    if missing:
        details.append(f"missing {short_list(missing)}")
    if extra:
        details.append(f"extra {short_list(extra)}")
    if turned:
        details.append("direction differs on " + short_list(
            f"{pin} ({other[pin]}, netlist {reference[pin]})" for pin in turned))
    result(not details, name, "; ".join(details) or f"{len(other)} pins, directions equal")


def guarded(name, action):
    try:
        return action()
    except Exception as error:
        result(False, name, f"can't be read: {error}")
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--database", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--corner-liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="the standard cell Liberty of a corner, for its nominal conditions")
    arguments = parser.parse_args()
    design = arguments.design
    views = arguments.views
    corner_libraries = dict(entry.split("=", 1) for entry in arguments.corner_liberty)

    # -----------------------------------------------------------------------
    # Files
    # -----------------------------------------------------------------------

    files = {
        "lef": f"{design}.lef", "gds": f"{design}.gds",
        "netlist": f"{design}.v", "pg_netlist": f"{design}.pg.v",
        "spef": f"{design}.spef",
        "slow": f"{design}_slow.lib", "fast": f"{design}_fast.lib",
        "func_sdc": f"{design}_func.sdc", "shift_sdc": f"{design}_shift.sdc",
        "readme": "README.txt",
    }
    paths = {key: views / name for key, name in files.items()}
    absent = [name for key, name in files.items()
              if not paths[key].is_file() or paths[key].stat().st_size == 0]
    result(not absent, "files present",
           f"missing or empty: {' '.join(absent)}" if absent else f"{len(files)} files in {views}")
    if not arguments.database.is_file():
        result(False, "database", f"no file {arguments.database}")
        return

    def readable(key):
        return paths[key].is_file() and paths[key].stat().st_size > 0

    database = guarded("database", lambda: read_database(arguments.database))
    if database is None:
        return
    print(f"      database {database['name']}: {len(database['signals'])} signal pins, "
          f"supplies {' '.join(sorted(database['supplies']))}, "
          f"die {database['die'][0]:.3f} x {database['die'][1]:.3f} um")

    # -----------------------------------------------------------------------
    # Netlists
    # -----------------------------------------------------------------------

    netlist = guarded("netlist", lambda: read_netlist(paths["netlist"])) if readable("netlist") else None
    if netlist is None:
        result(False, "netlist", f"no netlist {paths['netlist']}")
        return
    module, ports, masters = netlist
    result(module == design, "netlist module name", module)
    signals = {pin: direction for pin, direction in ports.items() if pin not in database["supplies"]}
    result(len(signals) == len(ports), "netlist without supply ports",
           short_list(set(ports) - set(signals)) if len(signals) != len(ports) else f"{len(ports)} ports")

    compare_pins("database pins", signals, database["signals"])

    differing = {master for master in set(masters) | set(database["masters"])
                 if masters.get(master, 0) != database["masters"].get(master, 0)}
    result(not differing, "netlist instances",
           "count differs for " + short_list(
               f"{master} ({masters.get(master, 0)} against {database['masters'].get(master, 0)})"
               for master in differing) if differing else
           f"{sum(masters.values())} instances of {len(masters)} cells, fill left out")
    result(database["scan_flops"] > 0, "scan flops in the netlist", f"{database['scan_flops']}")

    if readable("pg_netlist"):
        pg_module, pg_ports, pg_masters = read_netlist(paths["pg_netlist"])
        pg_supplies = set(pg_ports) - set(ports)
        pg_signals = {pin: direction for pin, direction in pg_ports.items() if pin in ports}
        result(pg_module == design and pg_masters == masters and pg_signals == ports and
               pg_supplies == database["supplies"], "supply netlist",
               f"supply ports {' '.join(sorted(pg_supplies))}, "
               f"{'same' if pg_masters == masters else 'different'} instances")
    else:
        result(False, "supply netlist", f"no file {paths['pg_netlist']}")

    # -----------------------------------------------------------------------
    # Abstract
    # -----------------------------------------------------------------------

    if readable("lef"):
        macro, size, origin, lef_pins = guarded("lef", lambda: read_lef(paths["lef"])) or (None, None, None, {})
        result(macro == design, "LEF macro name", str(macro))
        lef_signals = {pin: entry["direction"] for pin, entry in lef_pins.items()
                       if entry["use"] not in ("POWER", "GROUND")}
        lef_supplies = set(lef_pins) - set(lef_signals)
        compare_pins("LEF pins", signals, lef_signals)
        result(lef_supplies == database["supplies"], "LEF supply pins",
               " ".join(sorted(lef_supplies)) or "none")
        tolerance = 1.0 / database["units"]
        size_equal = size is not None and all(
            abs(a - b) < tolerance for a, b in zip(size, database["die"]))
        result(size_equal, "LEF size against the die",
               f"LEF {size[0]:.3f} x {size[1]:.3f} um, die {database['die'][0]:.3f} x "
               f"{database['die'][1]:.3f} um" if size else "LEF has no SIZE")
        result(all(abs(a - b) < tolerance for a, b in zip(origin, database["origin"])),
               "LEF origin against the die", f"{origin}")
    else:
        result(False, "LEF pins", f"no file {paths['lef']}")

    # -----------------------------------------------------------------------
    # Parasitics, layout and constraints
    # -----------------------------------------------------------------------

    if readable("spef"):
        spef_design, spef_ports = read_spef_ports(paths["spef"])
        result(spef_design == design, "SPEF design name", str(spef_design))
        compare_pins("SPEF ports", signals,
                     {pin: direction for pin, direction in spef_ports.items()
                      if pin not in database["supplies"]})
    else:
        result(False, "SPEF ports", f"no file {paths['spef']}")

    result(readable("gds") and gds_has_structure(paths["gds"], design), "GDS top structure",
           f"structure {design}" if readable("gds") else f"no file {paths['gds']}")

    for mode in ("func", "shift"):
        source = arguments.constraints / f"{design}_{mode}.sdc"
        copy = paths[f"{mode}_sdc"]
        same = readable(f"{mode}_sdc") and source.is_file() and source.read_bytes() == copy.read_bytes()
        result(same, f"{mode} constraints", f"copy of {source}" if same else f"differs from {source}")

    if readable("readme"):
        text = paths["readme"].read_text()
        unnamed = [name for key, name in files.items() if key != "readme" and name not in text]
        result(not unnamed, "README file list", f"leaves out {' '.join(unnamed)}" if unnamed else "every file named")
    else:
        result(False, "README file list", f"no file {paths['readme']}")

    # -----------------------------------------------------------------------
    # Timing models
    # -----------------------------------------------------------------------

    models = {}
    for corner in ("slow", "fast"):
        if not readable(corner):
            result(False, f"{corner} Liberty", f"no file {paths[corner]}")
            continue
        model = guarded(f"{corner} Liberty", lambda: liberty_view(paths[corner], design))
        if model is None:
            continue
        library, pins, conditions = model
        models[corner] = pins
        print(f"      {corner} Liberty {library}: {len(pins)} pins, "
              f"{sum(len(pin['arcs']) for pin in pins.values())} arcs")

        expected = None
        if corner in corner_libraries:
            expected = guarded(f"{corner} Liberty conditions",
                               lambda: nominal_conditions(corner_libraries[corner]))
        if expected is not None:
            same = all(float(conditions[key]) == float(expected[key]) for key in expected)
            result(same, f"{corner} Liberty conditions",
                   f"{conditions['nom_voltage']} V, {conditions['nom_temperature']} C, "
                   f"{'as' if same else 'against'} {expected['nom_voltage']} V, "
                   f"{expected['nom_temperature']} C in {Path(corner_libraries[corner]).name}")
        elif corner not in corner_libraries:
            result(False, f"{corner} Liberty conditions", "no --corner-liberty given for this corner")

        # write_timing_model lists the supplies as plain input pins.
        compare_pins(f"{corner} Liberty pins", signals,
                     {pin: entry["direction"] for pin, entry in pins.items()
                      if pin not in database["supplies"]})

        clocks = {pin for pin, entry in pins.items() if entry["clock"]}
        data_inputs = {pin for pin, entry in pins.items()
                       if entry["direction"] == "input" and pin not in clocks
                       and pin not in database["supplies"]}
        no_setup = {pin for pin in data_inputs
                    if not any(kind.startswith(SETUP_TYPES) for _, kind in pins[pin]["arcs"])}
        no_hold = {pin for pin in data_inputs
                   if not any(kind.startswith(HOLD_TYPES) for _, kind in pins[pin]["arcs"])}
        print(f"      {corner} clocks {' '.join(sorted(clocks))}; {len(data_inputs)} data inputs, "
              f"{len(data_inputs - no_setup)} with setup, {len(data_inputs - no_hold)} with hold")
        if no_setup:
            print(f"      {corner} inputs without setup: {short_list(no_setup, 40)}")
        if no_hold:
            print(f"      {corner} inputs without hold:  {short_list(no_hold, 40)}")

        unclocked = {pin for pin in database["registered"]
                     if not any(kind in CLOCK_TO_OUTPUT for _, kind in pins.get(pin, {}).get("arcs", {}))}
        result(not unclocked, f"{corner} clock-to-output arcs",
               f"none for registered outputs {short_list(unclocked)}" if unclocked else
               f"{len(database['registered'])} registered outputs")
        if database["combinational"]:
            print(f"      {corner} outputs not driven by a register: {short_list(database['combinational'])}")

    if len(models) == 2:
        slow, fast = models["slow"], models["fast"]
        slow_arcs = {(pin, *arc) for pin, entry in slow.items() for arc in entry["arcs"]}
        fast_arcs = {(pin, *arc) for pin, entry in fast.items() for arc in entry["arcs"]}
        differing = slow_arcs ^ fast_arcs
        result(not differing, "same arcs at both corners",
               f"differ on {short_list(' '.join(arc) for arc in differing)}" if differing else
               f"{len(slow_arcs)} arcs")

        # With both corners loaded in one session, the fast model takes the
        # slow corner's clock-to-output delays while its clock tree stays
        # fast. Written one corner a session, a clock-to-output delay scales
        # between the corners like the tree of its own clock. The 0.1 allowed
        # covers the output stages and stays well inside the gap of about
        # 0.4 that a two-corner session gives.
        tree = {}
        for pin, entry in fast.items():
            arc = ("", "max_clock_tree_path")
            if arc in entry["arcs"] and slow.get(pin, {}).get("arcs", {}).get(arc):
                tree[pin] = entry["arcs"][arc] / slow[pin]["arcs"][arc]
        scaling = {}
        for pin, entry in fast.items():
            for arc, delay in entry["arcs"].items():
                reference = slow.get(pin, {}).get("arcs", {}).get(arc)
                if arc[1] in CLOCK_TO_OUTPUT and delay is not None and reference and arc[0] in tree:
                    scaling[(pin, arc[0])] = delay / reference
        off = [f"{pin} ({ratio:.2f} against {tree[clock]:.2f})"
               for (pin, clock), ratio in scaling.items() if abs(ratio - tree[clock]) > 0.1]
        result(scaling and not off, "clock-to-output scaling",
               f"off the clock tree's scaling on {short_list(off)}" if off else
               f"{len(scaling)} arcs, fast/slow {min(scaling.values()):.2f} to {max(scaling.values()):.2f}, "
               f"clock trees {' '.join(f'{clock} {ratio:.2f}' for clock, ratio in sorted(tree.items()))}"
               if scaling else "no clock-to-output arcs to compare")


if __name__ == "__main__":
    main()
    print(f"VIEWS CHECK FAIL: {len(failures)} failed: {', '.join(failures)}" if failures else
          "VIEWS CHECK PASS")
    sys.exit(1 if failures else 0)
