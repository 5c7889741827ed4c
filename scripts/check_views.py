# ---------------------------------------------------------------------------
# check_views.py  Agreement between the hand-off views
# ---------------------------------------------------------------------------

# Runs inside OpenROAD's Python (openroad -python), which provides odb for
# the final database:
#   openroad -no_init -python -exit scripts/check_views.py \
#       --views DIR --database 6_final.odb --design monza_ddp --constraints constraints \
#       --sta sta --signoff-report report.json --timing-liberty slow="A.lib B.lib" ...

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout",
              "I": "input", "O": "output", "B": "inout"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
SETUP_TYPES     = ("setup_", "recovery_")
HOLD_TYPES      = ("hold_", "removal_")
RC_SCALES       = {"slow": 1.12, "fast": 0.88}

# The hand-off constraints name one reference register a clock for every
# corner, while sign-off picks the register nearest the mean arrival at
# each corner anew. Port paths therefore move by the hand-off register's
# offset from a corner's mean, which was 18 ps at most on run F2's layout
# (clk at the slow corner). Netlist, parasitics and every other constraint
# are the same as in sign-off, so worst slacks must agree within 25 ps, and
# a larger gap is an error in the views.
SLACK_TOLERANCE = 0.025

# Commands of SDC 2.1 and the Tcl words that SDC allows
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design",
    "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "get_nets", "get_pins", "get_ports", "create_clock", "create_generated_clock", "group_path",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_false_path", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_case_analysis",
    "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_fanout", "set_max_transition", "set_min_capacitance", "set_operating_conditions",
    "set_port_fanout_number", "set_resistance", "set_timing_derate", "set_units",
    "set_hierarchy_separator", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group", "set", "list", "expr",
}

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
# Hand-off constraints
# ---------------------------------------------------------------------------

def read_sdc_commands(path):
    commands = []
    pending, start = "", 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if not pending:
                start = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append((start, pending + line))
            pending = ""
    if pending:
        commands.append((start, pending))
    return commands


def sdc_view(path):
    commands = read_sdc_commands(path)
    foreign = []
    references = {}
    for number, command in commands:
        # Names in braces may hold brackets of their own.
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        for part in bare.split(";"):
            words = part.split()
            if not words or words[0].startswith("#"):
                continue
            for word in [words[0]] + re.findall(r"\[\s*([^\s\[\]]+)", part):
                if word not in SDC_COMMANDS:
                    foreign.append(f"{word} (line {number})")
        if re.match(r"\s*set_(input|output)_delay\b", command) and "-reference_pin" in command:
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^\s{}\]]+)", command)
            pin = re.search(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]", command)
            if clock and pin:
                references.setdefault(clock.group(1), set()).add(pin.group(1))
            else:
                foreign.append(f"unread reference (line {number})")
    return len(commands), foreign, references


# ---------------------------------------------------------------------------
# Timing in a bare timer
# ---------------------------------------------------------------------------

def time_views(sta, views, design, mode, corner, libraries, references, logs):
    environment = dict(os.environ, DESIGN_NAME=design, VIEWS_DIR=str(views), VIEWS_MODE=mode,
                       VIEWS_CORNER=corner, VIEWS_LIBERTY=libraries,
                       VIEWS_REFERENCES=" ".join(f"{clock} {{{pin}}}" for clock, pin in references))
    script = Path(__file__).with_name("time_views.tcl")
    log = logs / f"time_{mode}_{corner}.log"
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        output, status = run.stdout, run.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, status = f"Error: {error}\n", 1
    log.write_text(output)

    found = {"status": status, "log": log, "problems": [], "arrivals": {}}
    section = None
    for line in output.splitlines():
        words = line.split()
        if re.match(r"^(Warning|Error)\b", line):
            found["problems"].append(line.strip())
        elif line == "Constraints begin":
            section = "constraints"
        elif line == "Constraints end":
            section = "setup"
        elif words[:1] == ["Slack"] and len(words) == 7:
            found["setup"], found["hold"] = float(words[4]), float(words[6])
            section = None
        elif words[:1] == ["Reference"] and len(words) == 6:
            found["arrivals"][words[3]] = float(words[5])
        elif section == "setup" and line.strip():
            found["problems"].append(f"check_setup: {line.strip()}")
    if section is not None and "setup" not in found:
        found["problems"].append("stopped before the slacks")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_figure(figures, pattern):
    keys = [key for key in figures if re.fullmatch(pattern, key)]
    return (keys[0], figures[keys[0]]) if len(keys) == 1 else (None, None)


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
    parser.add_argument("--timing-liberty", action="append", default=[], metavar="CORNER=FILES",
                        help="every Liberty that the netlist needs at a corner, separated by spaces")
    parser.add_argument("--sta", required=True, help="the bare timer")
    parser.add_argument("--signoff-report", required=True, type=Path,
                        help="report.json of the sign-off command on the same layout")
    parser.add_argument("--logs", type=Path, help="folder for the timer's logs")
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
        "spef": f"{design}.spef", "slow_spef": f"{design}_slow.spef", "fast_spef": f"{design}_fast.spef",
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

    # Corner copies differ from the nominal parasitics in the capacitance unit alone.
    copies = [corner for corner in RC_SCALES if readable(f"{corner}_spef")]
    if readable("spef") and copies:
        files_open = [open(paths["spef"])] + [open(paths[f"{corner}_spef"]) for corner in copies]
        units, differing, lines = {}, {corner: 0 for corner in copies}, 0
        for row in zip(*files_open):
            lines += 1
            match = re.match(r"^\*C_UNIT\s+(\S+)", row[0])
            for corner, line in zip(copies, row[1:]):
                if match and line.startswith("*C_UNIT"):
                    units[corner] = float(line.split()[1]) / float(match.group(1))
                elif line != row[0]:
                    differing[corner] += 1
        lengths = [sum(1 for _ in file) for file in files_open]
        for file in files_open:
            file.close()
        for corner, extra in zip(copies, lengths[1:]):
            scale = units.get(corner)
            same = scale is not None and abs(scale - RC_SCALES[corner]) < 1e-9 and \
                differing[corner] == 0 and extra == 0 and lengths[0] == 0
            result(same, f"{corner} SPEF", f"capacitance x {scale if scale is not None else '?'} "
                   f"(x {RC_SCALES[corner]} expected), {differing[corner]} other lines differ "
                   f"of {lines}" + (", lengths differ" if extra or lengths[0] else ""))
    for corner in RC_SCALES:
        if corner not in copies:
            result(False, f"{corner} SPEF", f"no file {paths[f'{corner}_spef']}")

    references = {}
    for mode in ("func", "shift"):
        if not readable(f"{mode}_sdc"):
            result(False, f"{mode} constraints", f"no file {paths[f'{mode}_sdc']}")
            continue
        count, foreign, found = sdc_view(paths[f"{mode}_sdc"])
        doubled = {clock: pins for clock, pins in found.items() if len(pins) != 1}
        references[mode] = sorted((clock, next(iter(pins))) for clock, pins in found.items() if len(pins) == 1)
        details = []
        if foreign:
            details.append(f"commands outside SDC: {short_list(foreign, 6)}")
        if doubled:
            details.append("more than one reference for " + " ".join(sorted(doubled)))
        if not found:
            details.append("no port budget with a reference pin")
        result(not details, f"{mode} constraints", "; ".join(details) or
               f"plain SDC, {count} commands; " + ", ".join(
                   f"{clock} from {pin}" for clock, pin in references[mode]))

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

    # -----------------------------------------------------------------------
    # Hand-off constraints timed against sign-off
    # -----------------------------------------------------------------------

    figures = {}
    if not arguments.signoff_report.is_file():
        result(False, "sign-off report", f"no file {arguments.signoff_report}")
    else:
        report = guarded("sign-off report", lambda: json.loads(arguments.signoff_report.read_text()))
        if report is not None:
            inputs = report.get("inputs", {})
            stale = []
            if sha256(arguments.database) not in inputs.values():
                stale.append(f"{arguments.database.name} is not the layout it judged")
            for mode in ("func", "shift"):
                source = arguments.constraints / f"{design}_{mode}.sdc"
                digests = [digest for key, digest in inputs.items() if Path(key).name == source.name]
                if not source.is_file() or digests != [sha256(source)]:
                    stale.append(f"{source} is not the file it read")
            figures = report.get("figures", {})
            result(not stale, "sign-off report", "; ".join(stale) or
                   f"{arguments.signoff_report}, same layout and constraints")

    libraries = dict(entry.split("=", 1) for entry in arguments.timing_liberty)
    logs = arguments.logs or Path(tempfile.mkdtemp(prefix="views_timing_"))
    logs.mkdir(parents=True, exist_ok=True)
    runs = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
    with ThreadPoolExecutor(max_workers=2) as pool:
        timings = {(mode, corner): pool.submit(time_views, arguments.sta, views, design, mode, corner,
                                               libraries.get(corner, ""), references.get(mode, []), logs)
                   for mode, corner in runs}
    for (mode, corner), future in timings.items():
        timing = future.result()
        problems = timing["problems"] + ([f"exit status {timing['status']}"] if timing["status"] else [])
        result(not problems and "setup" in timing, f"{mode} {corner} bare timing",
               f"{'; '.join(problems[:4])}{' and more' if len(problems) > 4 else ''} ({timing['log']})"
               if problems else f"no warning, check_setup clean ({timing['log']})")
        if "setup" not in timing:
            continue
        for side in ("setup", "hold"):
            key, figure = signoff_figure(figures, rf"{side}_slack_{mode}_{corner}_[^_]+_[^_]+_ns")
            if figure is None:
                result(False, f"{mode} {corner} {side} slack", "no such figure in the sign-off report")
                continue
            gap = timing[side] - figure
            result(abs(gap) <= SLACK_TOLERANCE, f"{mode} {corner} {side} slack",
                   f"{timing[side]:.4f} ns, sign-off {figure:.4f} ns, {gap * 1000:+.1f} ps "
                   f"(at most {SLACK_TOLERANCE * 1000:.0f} ps)")
        for clock, arrival in sorted(timing["arrivals"].items()):
            key, mean = signoff_figure(figures, rf"clock_arrival_{re.escape(clock)}_{mode}_{corner}_[^_]+_[^_]+_ns")
            offset = f", {(arrival - mean) * 1000:+.1f} ps from the sign-off mean" if mean is not None else ""
            print(f"      {mode} {corner} {clock} reference arrives at {arrival:.4f} ns{offset}")


if __name__ == "__main__":
    main()
    print(f"VIEWS CHECK FAIL: {len(failures)} failed: {', '.join(failures)}" if failures else
          "VIEWS CHECK PASS")
    sys.exit(1 if failures else 0)
