# ---------------------------------------------------------------------------
# check_ports.py  Pin targets of the block's ports
# ---------------------------------------------------------------------------

# Runs inside OpenROAD's Python (openroad -python), which provides odb for
# the final database:
#   openroad -no_init -python -exit scripts/check_ports.py \
#       --database 6_final.odb --views DIR --design monza_ddp --sta sta \
#       --timing-liberty slow="A.lib B.lib" --timing-liberty fast="A.lib B.lib" --out DIR
#
# Measures, for every signal port but the clocks:
#   - an input's pin capacitance in the block's slow timing model, at most
#     MAX_PIN_CAP_FF;
#   - the distance (Manhattan, pin centre to pin centre) from an input
#     port's pin to the input pin of every cell on its net, and from an
#     output port's pin to the output pin of the cell that drives it, at
#     most MAX_DISTANCE_UM;
#   - hold at the fast corner on every path from each input port, in the
#     func and shift modes, from the hand-off constraints as written (with
#     the sign-off driver, an sg13g2_buf_4) and with every set_driving_cell
#     removed (inputs driven ideally), not negative;
#   - setup at the slow corner from each input port, for the record.
# Hold and setup are timed by OpenSTA alone (sta) on the views' netlist and
# corner SPEF. Every figure is printed; any miss, or any part that can't be
# read or run, fails the check.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MAX_PIN_CAP_FF  = 20.0
MAX_DISTANCE_UM = 50.0
CLOCK_PORTS     = {"clk", "ring_clk"}

failures = []


def result(passed, name, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<40} {detail}".rstrip())
    if not passed:
        failures.append(name)


# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def read_ports(path):
    import odb
    database = odb.dbDatabase.create()
    database = odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        direction = bterm.getIoType()
        pin = centre(bterm.getBBox())
        cells = []
        for iterm in net.getITerms():
            wanted = iterm.isInputSignal() if direction == "INPUT" else iterm.isOutputSignal()
            if not wanted:
                continue
            at = centre(iterm.getBBox())
            distance = (abs(at[0] - pin[0]) + abs(at[1] - pin[1])) / dbu
            cells.append((distance, f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                          iterm.getInst().getMaster().getName()))
        ports[bterm.getName()] = {"direction": direction, "cells": sorted(cells)}
    return ports


# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

def pin_capacitances(path, design):
    """Input pin capacitances (fF) of the design's cell in a Liberty file."""
    text = Path(path).read_text()
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(design) + r'"?\s*\)\s*\{', text)
    if not start:
        raise ValueError(f"{path} has no cell {design}")
    units = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(\w+)"?\s*\)', text)
    if not units:
        raise ValueError(f"{path} gives no capacitive_load_unit")
    scale = float(units.group(1)) * {"ff": 1.0, "pf": 1000.0}[units.group(2).lower()]
    capacitances = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text[start.end():]):
        body = text[start.end() + match.end():]
        direction = re.match(r'[^{}]*?direction\s*:\s*"?(\w+)', body, re.S)
        capacitance = re.match(r'[^{}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)', body, re.S)
        if direction and direction.group(1) == "input":
            if not capacitance:
                raise ValueError(f"{path}: input pin {match.group(1)} has no capacitance")
            capacitances[match.group(1)] = float(capacitance.group(1)) * scale
    return capacitances


# ---------------------------------------------------------------------------
# Port timing in a bare timer
# ---------------------------------------------------------------------------

PORT_TIMING_TCL = r"""
if {[catch {
    foreach library $::env(PORTS_LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(PORTS_NETLIST)
    link_design $::env(PORTS_DESIGN)
    read_spef $::env(PORTS_SPEF)
    read_sdc $::env(PORTS_SDC)
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    set kind $::env(PORTS_KIND)
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] ne "input"} {
            continue
        }
        set name [get_full_name $port]
        set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts "Port $name none"
        } else {
            set path [lindex $paths 0]
            puts [format "Port %s %.6f %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    puts "Ports end"
} message]} {
    puts "Error: [regsub {^Error:\s*} $message {}]"
    exit 1
}
"""


def time_ports(sta, work, label, netlist, spef, sdc, liberty, design, kind):
    script = work / "port_timing.tcl"
    log = work / f"ports_{label}.log"
    environment = dict(os.environ, PORTS_LIBERTY=liberty, PORTS_NETLIST=str(netlist),
                       PORTS_DESIGN=design, PORTS_SPEF=str(spef), PORTS_SDC=str(sdc), PORTS_KIND=kind)
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
        output, status = run.stdout, run.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, status = f"Error: {error}\n", 1
    log.write_text(output)
    slacks, problems, ended = {}, [], False
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["Port"] and len(words) == 3 and words[2] == "none":
            slacks[words[1]] = None
        elif words[:1] == ["Port"] and len(words) == 4:
            slacks[words[1]] = (float(words[2]), words[3])
        elif line == "Ports end":
            ended = True
        elif re.match(r"^(Error|Warning)\b", line):
            problems.append(line.strip())
    if status != 0 or not ended:
        problems.append(f"timer stopped (exit {status}), see {log}")
    return slacks, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--timing-liberty", action="append", default=[],
                        help="CORNER=\"FILES\": the cells' and the SRAM's Liberty of a corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    views = Path(arguments.views)
    work = Path(arguments.out)
    work.mkdir(parents=True, exist_ok=True)
    (work / "port_timing.tcl").write_text(PORT_TIMING_TCL)
    liberty = dict(entry.split("=", 1) for entry in arguments.timing_liberty)
    design = arguments.design

    for name in ["slow", "fast"]:
        if name not in liberty:
            result(False, "liberty given", f"no --timing-liberty for {name}")
    needed = [Path(arguments.database), views / f"{design}_slow.lib", views / f"{design}.v",
              views / f"{design}_slow.spef", views / f"{design}_fast.spef",
              views / f"{design}_func.sdc", views / f"{design}_shift.sdc"]
    missing = [str(path) for path in needed if not path.is_file()]
    result(not missing, "files present", " ".join(missing))
    if failures:
        print("PORTS CHECK FAIL: " + ", ".join(failures))
        return 1

    ports = read_ports(arguments.database)
    capacitances = pin_capacitances(views / f"{design}_slow.lib", design)

    # Constraints without any driving cell
    ideal = {}
    for mode in ["func", "shift"]:
        text = (views / f"{design}_{mode}.sdc").read_text().splitlines()
        kept = [line for line in text if not line.startswith("set_driving_cell ")]
        if len(kept) == len(text):
            result(False, f"{mode} driving cells", "the hand-off constraints set no driving cell")
        ideal[mode] = work / f"{design}_{mode}_ideal.sdc"
        ideal[mode].write_text(
            f"# Generated by scripts/check_ports.py from {design}_{mode}.sdc, "
            f"{len(text) - len(kept)} set_driving_cell lines removed\n" + "\n".join(kept) + "\n")

    runs = {
        "hold_func_driven":  ("func", "fast", views / f"{design}_func.sdc", "min"),
        "hold_func_ideal":   ("func", "fast", ideal["func"], "min"),
        "hold_shift_driven": ("shift", "fast", views / f"{design}_shift.sdc", "min"),
        "hold_shift_ideal":  ("shift", "fast", ideal["shift"], "min"),
        "setup_func_driven": ("func", "slow", views / f"{design}_func.sdc", "max"),
    }
    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        futures = {label: pool.submit(time_ports, arguments.sta, work, label, views / f"{design}.v",
                                      views / f"{design}_{corner}.spef", sdc, liberty.get(corner, ""),
                                      design, kind)
                   for label, (mode, corner, sdc, kind) in runs.items()}
        timing = {label: future.result() for label, future in futures.items()}
    for label, (slacks, problems) in timing.items():
        result(not problems, f"{label} timed", "; ".join(problems[:3]))

    inputs  = sorted(name for name, port in ports.items()
                     if port["direction"] == "INPUT" and name not in CLOCK_PORTS)
    outputs = sorted(name for name, port in ports.items() if port["direction"] == "OUTPUT")

    table = ["port,direction,pin_cap_ff,first_cell,first_cell_master,distance_um,"
             "hold_func_driven_ns,hold_func_ideal_ns,hold_shift_driven_ns,hold_shift_ideal_ns,setup_func_ns"]
    cap_misses, distance_misses, hold_misses, untimed = [], [], [], []
    for name in inputs + outputs:
        port = ports[name]
        if not port["cells"]:
            distance_misses.append(f"{name} (no cell)")
            continue
        distance, pin, master = port["cells"][-1]
        if distance > MAX_DISTANCE_UM:
            distance_misses.append(f"{name} {distance:.1f} um to {pin}")
        capacitance = None
        row_slacks = []
        if port["direction"] == "INPUT":
            capacitance = capacitances.get(name)
            if capacitance is None:
                cap_misses.append(f"{name} (not in the model)")
            elif capacitance > MAX_PIN_CAP_FF:
                cap_misses.append(f"{name} {capacitance:.1f} fF")
            for label in runs:
                slacks = timing[label][0]
                slack = slacks.get(name, "missing")
                if slack == "missing":
                    if not timing[label][1]:
                        hold_misses.append(f"{name} not reported in {label}")
                    row_slacks.append("")
                elif slack is None:
                    row_slacks.append("untimed")
                    if label.startswith("hold"):
                        untimed.append(f"{name} ({label})")
                else:
                    row_slacks.append(f"{slack[0]:.3f}")
                    if label.startswith("hold") and slack[0] < 0:
                        hold_misses.append(f"{name} {slack[0]:.3f} ns in {label} at {slack[1]}")
        else:
            row_slacks = [""] * len(runs)
        table.append(",".join([name, port["direction"].lower(),
                               "" if capacitance is None else f"{capacitance:.1f}",
                               pin, master, f"{distance:.1f}"] + row_slacks))
    (work / "ports.csv").write_text("\n".join(table) + "\n")

    worst_cap = max((capacitances.get(name, 0.0), name) for name in inputs)
    worst_distance = max((ports[name]["cells"][-1][0], name) for name in inputs + outputs if ports[name]["cells"])
    result(not cap_misses, f"input pin capacitance <= {MAX_PIN_CAP_FF:.0f} fF",
           f"{len(inputs)} inputs, worst {worst_cap[1]} {worst_cap[0]:.1f} fF"
           + (f"; over: {', '.join(cap_misses)}" if cap_misses else ""))
    result(not distance_misses, f"first cell <= {MAX_DISTANCE_UM:.0f} um from pin",
           f"{len(inputs)} inputs and {len(outputs)} outputs, worst {worst_distance[1]} {worst_distance[0]:.1f} um"
           + (f"; over: {', '.join(distance_misses)}" if distance_misses else ""))
    for label in [label for label in runs if label.startswith("hold")]:
        slacks = [value[0] for name, value in timing[label][0].items() if name in inputs and value]
        worst = f"worst {min(slacks):.3f} ns" if slacks else "no timed port"
        misses = [miss for miss in hold_misses if f" in {label} " in miss or miss.endswith(label)]
        result(bool(slacks) and not misses, f"{label} from inputs >= 0",
               worst + (f"; {', '.join(misses)}" if misses else ""))
    setup = [value[0] for name, value in timing["setup_func_driven"][0].items() if name in inputs and value]
    if setup:
        print(f"NOTE  worst setup from an input port at slow, func: {min(setup):.3f} ns")
    if untimed:
        # The constraints leave these without a hold check: the resets' hold
        # is a false path (asynchronous assertion), scan_mode and scan_en are
        # constants under case analysis, and the scan data inputs are idle
        # in func.
        print(f"NOTE  inputs whose hold the constraints leave untimed: {', '.join(sorted(set(untimed)))}")
    print(f"NOTE  table: {work / 'ports.csv'}")
    if failures:
        print("PORTS CHECK FAIL: " + ", ".join(failures))
        return 1
    print("PORTS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
