#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

TOP_GROUPS = [
    ("primitive link", ["prim_*"]),
    ("AXI4 write master", ["axi_*"]),
    ("APB", ["apb_*"]),
    ("interrupt", ["irq"]),
    ("clocks", ["clk", "pclk"]),
    ("resets", ["rst_n", "presetn"]),
    ("test mode", ["test_mode"]),
    ("scan", ["scan_*"]),
]

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

BUFFER_MASTER = re.compile(r"^(BUF|HB|INV)")

STATEMENT_SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS")


class InputError(Exception):
    pass


def fail(path, message, line=None):
    where = f"{path}: line {line}: " if line else f"{path}: "
    raise InputError(where + message)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(path, f"cannot read ({error.strerror})")


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else None


def plain(name):
    return name.replace("\\", "")


def um(value, units):
    return f"{value / units:.3f}"


# def files

def read_def(path, sections):
    design = {"path": path, "units": None, "die": None, "components": {},
              "pins": [], "blockages": [], "nets": {}}
    seen = set()
    section = None
    statement = None
    start = 0
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                word = text.split(" ", 1)[0]
                if word == "UNITS":
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                    if not match:
                        fail(path, f"cannot parse: {text}", number)
                    design["units"] = int(match[1])
                elif word == "DIEAREA":
                    match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                    if not match:
                        fail(path, f"cannot parse: {text}", number)
                    design["die"] = tuple(int(value) for value in match.groups())
                elif word in STATEMENT_SECTIONS:
                    section = word
                    seen.add(word)
                continue

            if text == f"END {section}":
                if statement is not None:
                    fail(path, f"statement without its closing ';' in {section}", start)
                finished = section == sections[-1]
                section = None
                if finished:
                    break
                continue
            if section not in sections:
                continue

            if statement is None:
                if not text.startswith("- "):
                    fail(path, f"cannot parse in {section}: {text}", number)
                statement = []
                start = number
                routing = False
            # a net keeps its connections, never its routing
            if section == "NETS":
                if not routing:
                    head, plus, _ = text.partition("+")
                    statement.append(head)
                    routing = bool(plus)
            else:
                statement.append(text)
            if text.endswith(";"):
                parse_statement(design, section, " ".join(statement), start)
                statement = None

    if section is not None:
        fail(path, f"ends inside {section}")
    if design["units"] is None or design["die"] is None:
        fail(path, "no UNITS or DIEAREA line")
    for needed in sections:
        if needed not in seen:
            fail(path, f"no {needed} section")
    return design


def parse_statement(design, section, text, line):
    path = design["path"]
    text = " ".join(text.split())
    if section == "COMPONENTS":
        match = re.fullmatch(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;", text)
        if not match:
            fail(path, f"cannot parse component: {text[:120]}", line)
        name, master, x, y, orientation = match.groups()
        design["components"][name] = (master, int(x), int(y), orientation)

    elif section == "PINS":
        head = re.match(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+) ", text)
        if not head:
            fail(path, f"cannot parse pin: {text[:120]}", line)
        body = text[head.end():]
        blocks = body.split("+ PORT")[1:] if body.startswith("+ PORT") else [body]
        shapes = []
        for block in blocks:
            rectangles = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
            rest = re.sub(r"\+ LAYER \w+ \( \S+ \S+ \) \( \S+ \S+ \)|\+ (?:PLACED|FIXED) \( \S+ \S+ \) \w+|;", "", block)
            if not rectangles or len(places) != 1 or rest.strip():
                fail(path, f"cannot parse pin: {text[:120]}", line)
            x, y, orientation = places[0]
            if orientation != "N":
                fail(path, f"pin {head[1]} has orientation {orientation}, which is not read", line)
            for layer, x0, y0, x1, y1 in rectangles:
                shapes.append((layer, int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1)))
        design["pins"].append({"name": head[1], "direction": head[2].lower(), "use": head[3], "shapes": shapes})

    elif section == "BLOCKAGES":
        match = re.fullmatch(r"- (LAYER (\w+)|PLACEMENT)(?: \+ \w+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
        if not match:
            fail(path, f"cannot parse blockage: {text}", line)
        rectangle = tuple(int(value) for value in match.groups()[2:])
        design["blockages"].append((match[2] or "placement", rectangle))

    elif section == "NETS":
        match = re.fullmatch(r"- (\S+)((?: \( \S+ \S+ \))*)(?: ;)?", text)
        if not match:
            fail(path, f"cannot parse net: {text[:120]}", line)
        design["nets"][match[1]] = re.findall(r"\( (\S+) (\S+) \)", match[2])


# outline and partition places

def outline_rows(design, partitions):
    units = design["units"]
    left, bottom, right, top = design["die"]
    width = right - left
    height = top - bottom
    rows = [["die", f"{um(width, units)} x {um(height, units)} um, "
             f"{width * height / units ** 2:,.0f} um2, origin at the south-west corner"]]

    areas = {}
    for layer, rectangle in design["blockages"]:
        areas.setdefault(rectangle, []).append(layer)
    if not areas:
        fail(design["path"], "no blockage, so the keep-out is missing")
    for (x0, y0, x1, y1), layers in areas.items():
        blocked = [layer for layer in layers if layer != "placement"]
        if "placement" in layers:
            blocked.insert(0, "cells")
        rows.append(["keep-out", f"{um(x0, units)}, {um(y0, units)} to {um(x1, units)}, {um(y1, units)} um "
                     f"({um(x1 - x0, units)} x {um(y1 - y0, units)} um)"])
        rows.append(["keep-out centre", f"{um((x0 + x1) / 2, units)}, {um((y0 + y1) / 2, units)} um, "
                     f"{um(top - (y0 + y1) / 2, units)} um below the north edge"])
        rows.append(["blocked in the keep-out", ", ".join(blocked)])

    placed = 0
    for name, (master, x, y, orientation) in sorted(design["components"].items()):
        if master not in partitions:
            continue
        size = partitions[master]["die"]
        rows.append([f"``{plain(name)}`` ({master})",
                     f"lower-left corner {um(x, units)}, {um(y, units)} um, {orientation} ({ORIENTATIONS[orientation]}), "
                     f"{um(size[2] - size[0], units)} x {um(size[3] - size[1], units)} um"])
        placed += 1
    if not placed:
        fail(design["path"], "no partition instance")
    return rows


# top pins

def side_of(shape, die):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    if x0 == left:
        return "west", y0, y1
    if x1 == right:
        return "east", y0, y1
    if y0 == bottom:
        return "south", x0, x1
    if y1 == top:
        return "north", x0, x1
    return None, None, None


def top_pin_rows(design):
    units = design["units"]
    groups = {}
    for pin in design["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            fail(design["path"], f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, where one is read")
        shape = pin["shapes"][0]
        side, low, high = side_of(shape, design["die"])
        if side is None:
            fail(design["path"], f"signal pin {pin['name']} does not touch the die's edge")
        base = bus_name(pin["name"])
        label, patterns = next(((label, patterns) for label, patterns in TOP_GROUPS
                                if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)),
                               (base, [base]))
        entry = groups.setdefault((label, side), {"patterns": patterns, "pins": [], "layers": set(), "bases": set()})
        entry["pins"].append(((low + high) / 2, pin["name"]))
        entry["layers"].add(shape[0])
        entry["bases"].add(base)
    if not groups:
        fail(design["path"], "no signal pin")

    rank = {label: index for index, (label, _) in enumerate(TOP_GROUPS)}
    rows = []
    for label, side in sorted(groups, key=lambda key: (rank.get(key[0], len(rank)), key)):
        entry = groups[(label, side)]
        pins = sorted(entry["pins"])
        shown = [pattern for pattern in entry["patterns"]
                 if any(fnmatch.fnmatchcase(base, pattern) for base in entry["bases"])]
        first = f"{pins[0][0] / units:.3f}"
        last = f"{pins[-1][0] / units:.3f}"
        rows.append([label, ", ".join(f"``{pattern}``" for pattern in shown), str(len(pins)), side,
                     ", ".join(sorted(entry["layers"])), f"``{pins[0][1]}``", f"``{pins[-1][1]}``",
                     first if first == last else f"{first} to {last}"])
    return rows


def spacing(values, units):
    values = sorted(values)
    if len(values) == 1:
        return f"1 at {values[0] / units:.3f}"
    steps = {b - a for a, b in zip(values, values[1:])}
    pitch = f"{steps.pop() / units:g} um" if len(steps) == 1 else "uneven pitch"
    return f"{len(values)} at {pitch}, {values[0] / units:.3f} to {values[-1] / units:.3f}"


def supply_rows(design):
    units = design["units"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        sizes = sorted({(shape[3] - shape[1], shape[4] - shape[2]) for shape in shapes})
        rows.append([f"``{pin['name']}``", pin["use"].lower(), str(len(shapes)),
                     ", ".join(sorted({shape[0] for shape in shapes})),
                     " and ".join(f"{width / units:g} x {height / units:g}" for width, height in sizes),
                     spacing({(shape[1] + shape[3]) // 2 for shape in shapes}, units),
                     spacing({(shape[2] + shape[4]) // 2 for shape in shapes}, units)])
    if not rows:
        fail(design["path"], "no power or ground pin")
    return rows


# scan chains

def read_chains(path):
    chains = {}
    counted = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text == "# chain\tposition\tinstance\tinverted":
                continue
            summary = re.fullmatch(r"# chain (\d+): (\d+) flops, scan_out( inverted)?", text)
            if summary:
                chains[int(summary[1])] = (int(summary[2]), bool(summary[3]))
                continue
            fields = text.split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
                fail(path, f"cannot parse: {text[:120]}", number)
            chain = int(fields[0])
            if int(fields[1]) != counted.get(chain, 0):
                fail(path, f"chain {chain} position {fields[1]} out of order", number)
            counted[chain] = counted.get(chain, 0) + 1
    if not chains:
        fail(path, "no chain")
    for chain, (length, _) in chains.items():
        if counted.get(chain, 0) != length:
            fail(path, f"chain {chain} lists {counted.get(chain, 0)} flops but states {length}")
    return chains


def read_scan_log(path):
    chains = {}
    passed = False
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("chain "):
                match = re.fullmatch(r"chain (\d+): length (\d+)(, inverted)?, \d+ bits through", text)
                if not match:
                    fail(path, f"cannot parse: {text}", number)
                chains[int(match[1])] = (int(match[2]), bool(match[3]))
            elif text.startswith("PASS scan_shift"):
                passed = True
            elif text.startswith("FAIL"):
                fail(path, f"the scan shift failed: {text}", number)
    if not passed or not chains:
        fail(path, "no PASS scan_shift line with its chains")
    return chains


def trace(design, pins, port, forward, partitions):
    # through buffers and inverters to the partition pin that the port reaches
    inversions = 0
    net = pins.get(("PIN", port))
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        step = None
        for instance, pin in design["nets"][net]:
            if instance == "PIN":
                continue
            master = design["components"].get(instance, ("",))[0]
            if master in partitions and bus_name(pin) == ("scan_in" if forward else "scan_out"):
                return instance, bit_of(pin), inversions
            if BUFFER_MASTER.match(master) and pin == ("A" if forward else "Y"):
                step = (instance, "Y" if forward else "A", master)
        if step is None:
            break
        if step[2].startswith("INV"):
            inversions += 1
        net = pins.get(step[:2])
    return None, None, inversions


def scan_rows(design, top_chains, partition_chains, log, log_path, partitions):
    pins = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pins[connection] = net
    inputs = sorted(bit_of(pin["name"]) for pin in design["pins"] if bus_name(pin["name"]) == "scan_in")
    outputs = sorted(bit_of(pin["name"]) for pin in design["pins"] if bus_name(pin["name"]) == "scan_out")
    if not inputs or inputs != outputs:
        fail(design["path"], "scan_in and scan_out bits do not pair up")

    rows = []
    total = 0
    for bit in inputs:
        source, source_bit, in_inversions = trace(design, pins, f"scan_in[{bit}]", True, partitions)
        sink, sink_bit, out_inversions = trace(design, pins, f"scan_out[{bit}]", False, partitions)
        if source is None and sink is None:
            if bit not in top_chains:
                fail(design["path"], f"scan_in[{bit}] reaches no partition, and the top lists no chain {bit}")
            length, inverted = top_chains[bit]
            level, instance, chain = "top", "", bit
        elif source == sink and source_bit == sink_bit:
            level = design["components"][source][0]
            if source_bit not in partition_chains[level]:
                fail(design["path"], f"scan_in[{bit}] reaches {level} chain {source_bit}, which its chain list lacks")
            length, inverted = partition_chains[level][source_bit]
            inverted ^= bool((in_inversions + out_inversions) % 2)
            instance, chain = f"``{plain(source)}``", source_bit
        else:
            fail(design["path"], f"scan_in[{bit}] and scan_out[{bit}] reach different chains")
        if log.get(bit) != (length, inverted):
            fail(log_path, f"chain {bit} shifted as (length, inverted) {log.get(bit)}, "
                 f"where the layouts give {(length, inverted)}")
        total += length
        rows.append([f"[{bit}]", level, instance, str(chain), f"{length:,}", "yes" if inverted else "no"])
    if len(log) != len(rows):
        fail(log_path, f"{len(log)} chains shifted, where the top has {len(rows)} scan ports")
    return rows, total


# partition budgets

def read_budgets(path):
    entries = []
    clocks = []
    pending = [path]
    done = set()
    while pending:
        current = pending.pop(0)
        if current in done:
            continue
        done.add(current)
        with open_input(current) as handle:
            try:
                data = tomllib.loads(handle.read())
            except tomllib.TOMLDecodeError as error:
                fail(current, f"cannot parse ({error})")
        include = data.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        timing = data.get("timing", {})
        for entry in timing.get("port", []):
            if not {"name", "input_pct", "output_pct"} <= set(entry):
                fail(current, "a [[timing.port]] entry without name, input_pct or output_pct")
            if "func" not in entry.get("modes", ["func"]):
                continue
            names = [entry["name"]] if isinstance(entry["name"], str) else entry["name"]
            entries.append((names, float(entry["input_pct"][1]), float(entry["output_pct"][1])))
        clocks.extend(timing.get("clock", []))
    period = next((clock["period_ns"] for clock in clocks
                   if clock.get("name") == "clk" and "func" in clock.get("modes", ["func"])), None)
    if period is None:
        fail(path, "no clk period in func mode, here or in its includes")
    return entries, period * 1000.0


def budget_of(entries, port, direction):
    # arrival limit in % of the period; a named entry can only tighten "*"
    limits = [input_max if direction == "input" else 100.0 - output_max
              for names, input_max, output_max in entries
              if any(fnmatch.fnmatchcase(port, name) for name in names)]
    return min(limits) if limits else None


def read_arrivals(path, copies):
    rows = []
    with open_input(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["copy", "port", "direction", "arrival_pct", "budget_pct"]:
            fail(path, f"unexpected header {header}", 1)
        for fields in reader:
            line = reader.line_num
            text = ",".join(fields)
            if len(fields) != 5:
                fail(path, f"cannot parse: {text}", line)
            copy, port, direction, arrival, budget = fields
            if copy not in copies or direction not in ("input", "output") \
                    or not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", port):
                fail(path, f"cannot parse: {text}", line)
            try:
                rows.append((copy, port, direction, float(arrival), float(budget), line))
            except ValueError:
                fail(path, f"cannot parse: {text}", line)
    if not rows:
        fail(path, "no port rows")
    for copy in copies:
        if not any(row[0] == copy for row in rows):
            fail(path, f"no row for the partition copy {copy}")
    return rows


def budget_rows(partition, design, budgets_path, arrivals, arrivals_path, copies, clock_ports):
    entries, period = read_budgets(budgets_path)
    ports = {}
    for pin in design["pins"]:
        if pin["use"] != "SIGNAL" or pin["name"] in clock_ports:
            continue
        port = ports.setdefault(bus_name(pin["name"]), {"direction": pin["direction"], "bits": 0})
        port["bits"] += 1
    count = sum(1 for master, _ in copies.values() if master == partition)

    groups = {}
    for copy, port, direction, arrival, budget, line in arrivals:
        if copies[copy][0] != partition:
            continue
        base = bus_name(port)
        if base not in ports:
            fail(arrivals_path, f"{copy}/{port} is not a port of {design['path']}", line)
        if direction != ports[base]["direction"]:
            fail(arrivals_path, f"{copy}/{port} is an {ports[base]['direction']} of {partition}", line)
        limit = budget_of(entries, base, direction)
        if limit is None:
            fail(budgets_path, f"port {base} has no budget in func mode")
        if abs(limit - budget) > 0.5:
            fail(arrivals_path, f"{copy}/{port} was judged against {budget:g}%, where {budgets_path} gives {limit:g}%", line)
        group = groups.setdefault(base, {"timed": 0, "worst": None, "limit": limit})
        group["timed"] += 1
        if group["worst"] is None or arrival > group["worst"][0]:
            group["worst"] = (arrival, copy, port)

    rows = []
    for base, port in sorted(ports.items(), key=lambda item: (item[1]["direction"], item[0])):
        if budget_of(entries, base, port["direction"]) is None:
            fail(budgets_path, f"port {base} has no budget in func mode")
        if base not in groups:
            fail(arrivals_path, f"no arrival for any bit of the {partition} port {base}")
        group = groups[base]
        arrival, copy, worst_port = group["worst"]
        margin = group["limit"] - arrival
        bit = bit_of(worst_port)
        where = f"``{plain(copies[copy][1])}``" + (f" bit {bit}" if bit is not None else "")
        rows.append([f"``{base}``", port["direction"], f"{group['timed']} of {port['bits'] * count}",
                     f"{group['limit']:.0f}", f"{arrival:.2f}", f"{margin:.2f} ({margin * period / 100:.0f} ps)", where])
    return rows, count


# output

def list_table(title, header, rows, widths=None):
    if not rows:
        raise InputError(f"the table '{title}' is empty")
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    lines.append("")
    return lines


def pairs(values, option):
    result = {}
    for value in values:
        name, equals, path = value.partition("=")
        if not equals or not name or not path:
            raise InputError(f"{option} takes NAME=PATH, not {value}")
        result[name] = path
    return result


def main():
    parser = argparse.ArgumentParser(description="Writes the tables of the integration notes from the layouts, "
                                     "the scan chains, the partitions' budgets and the flat port arrivals.")
    parser.add_argument("--top-def", default="build/uelzen_bin/final.def")
    parser.add_argument("--partition-def", action="append", metavar="NAME=PATH",
                        help="default: build/NAME/final.def for bin_slice and front_end")
    parser.add_argument("--budgets", action="append", metavar="NAME=PATH",
                        help="default: signoff/NAME.toml")
    parser.add_argument("--partition-chains", action="append", metavar="NAME=PATH",
                        help="default: build/NAME/scan_chains.tsv")
    parser.add_argument("--top-chains", default="build/uelzen_bin/scan_chains.tsv")
    parser.add_argument("--scan-log", default="build/checks/scan/uelzen_bin/run/sim.log")
    parser.add_argument("--arrivals", default="build/checks/flat_timing/slow_ports.csv")
    parser.add_argument("--clock-port", action="append", help="partition clock port, left out (default: clk)")
    parser.add_argument("--output", default="doc/integration_tables.rst")
    arguments = parser.parse_args()

    names = ("bin_slice", "front_end")
    partition_defs = pairs(arguments.partition_def or [f"{name}=build/{name}/final.def" for name in names],
                           "--partition-def")
    budget_files = pairs(arguments.budgets or [f"{name}=signoff/{name}.toml" for name in names], "--budgets")
    chain_files = pairs(arguments.partition_chains or [f"{name}=build/{name}/scan_chains.tsv" for name in names],
                        "--partition-chains")
    if not set(partition_defs) == set(budget_files) == set(chain_files):
        raise InputError("--partition-def, --budgets and --partition-chains must name the same partitions")
    clock_ports = set(arguments.clock_port or ["clk"])

    # layouts and partition copies
    partitions = {name: read_def(path, ("PINS",)) for name, path in partition_defs.items()}
    top = read_def(arguments.top_def, STATEMENT_SECTIONS)
    copies = {}
    for instance, (master, *_) in top["components"].items():
        if master in partitions:
            copies[re.sub(r"[\\\[\]\.]+", "_", instance).strip("_")] = (master, instance)
    for name in partitions:
        if name not in {master for master, _ in copies.values()}:
            fail(arguments.top_def, f"no instance of the partition {name}")

    outline = outline_rows(top, partitions)
    pins = top_pin_rows(top)
    supplies = supply_rows(top)

    top_chains = read_chains(arguments.top_chains)
    partition_chains = {name: read_chains(path) for name, path in chain_files.items()}
    log = read_scan_log(arguments.scan_log)
    chains, flops = scan_rows(top, top_chains, partition_chains, log, arguments.scan_log, partitions)

    arrivals = read_arrivals(arguments.arrivals, copies)
    budgets = {name: budget_rows(name, partitions[name], budget_files[name], arrivals, arguments.arrivals,
                                 copies, clock_ports)
               for name in partition_defs}

    # the file
    inputs = [arguments.top_def, *partition_defs.values(), arguments.top_chains, *chain_files.values(),
              arguments.scan_log, *budget_files.values(), arguments.arrivals]
    lines = [".. Generated by flow/top/integration_tables.py from", *(f"   {path}" for path in inputs),
             "   Do not edit by hand. Run the generator again instead.", ""]
    lines += [".. part: outline", ""]
    lines += list_table("Outline and partition places in the top layout", ["Item", "Value"], outline, [30, 70])
    lines += [".. part: top pins", ""]
    lines += list_table("Signal pins of the top (positions in um along the edge, from its south or west end)",
                        ["Interface", "Ports", "Pins", "Side", "Layers", "First pin", "Last pin", "Positions"], pins)
    lines += [".. part: supply pins", ""]
    lines += list_table("Supply pins (bumps) of the top (centres in um)",
                        ["Net", "Use", "Pins", "Layer", "Size (um)", "Columns (x)", "Rows (y)"], supplies)
    lines += [".. part: scan chains", ""]
    lines += list_table(f"Scan chains at the top ports ({len(chains)} chains, {flops:,} flops)",
                        ["Port bit", "Level", "Instance", "Chain of the level", "Flops", "Inverted"], chains)
    for name, (rows, count) in budgets.items():
        lines += [f".. part: {name} budgets", ""]
        lines += list_table(f"``{name}`` ports, budget and worst flat arrival at SS in % of the clk period "
                            f"({count} {'copy' if count == 1 else 'copies'})",
                            ["Port", "Direction", "Bits timed", "Budget", "Worst arrival", "Margin", "Worst at"], rows)
    lines += [".. part: end", ""]

    temporary = arguments.output + ".partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, arguments.output)
    print(f"integration_tables: wrote {arguments.output} ({len(pins)} pin groups, {len(chains)} scan chains, "
          f"{sum(len(rows) for rows, _ in budgets.values())} partition port groups)")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"integration_tables: {error}")
