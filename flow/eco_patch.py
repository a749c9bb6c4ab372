#!/usr/bin/env python3
"""Logic patch of a functional ECO, from the routed netlist of a release and
the synthesis of the changed RTL."""

import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import sys

PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1


# Liberty: pin directions and output functions of every cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced Liberty group")


# structural Verilog of one flat module

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|\S")


def read_netlist(path, top):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    netlist = {"ports": {}, "insts": {}}
    for statement in split_statements(body):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] in ("input", "output", "inout"):
            width, names = declaration(tokens[1:])
            for name in names:
                for bit in width:
                    netlist["ports"][name if bit is None else f"{name}[{bit}]"] = tokens[0]
        elif tokens[0] in ("wire", "reg"):
            continue
        elif tokens[0] == "assign":
            raise ValueError(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
        elif tokens[0].startswith("(") or tokens[0] == ")":
            continue
        else:
            master, name = tokens[0], clean(tokens[1])
            netlist["insts"][name] = {"master": master, "pins": connections(tokens[2:])}
    return netlist


def split_statements(body):
    statements, current, escaped = [], [], False
    for char in body:
        if escaped and char.isspace():
            escaped = False
        elif char == "\\":
            escaped = True
        if char == ";" and not escaped:
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    return statements


def clean(name):
    return name[1:] if name.startswith("\\") else name


def declaration(tokens):
    width = [None]
    if tokens and tokens[0] == "[":
        msb, lsb = int(tokens[1]), int(tokens[3])
        step = -1 if msb >= lsb else 1
        width = list(range(msb, lsb + step, step))
        tokens = tokens[5:]
    return width, [clean(token) for token in tokens if token != ","]


def connections(tokens):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "." and index + 1 < len(tokens):
            pin = tokens[index + 1]
            depth, end = 0, index + 2
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = net_list(tokens[index + 3:end])
            index = end + 1
        else:
            index += 1
    return pins


def net_list(tokens):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'[bh]", token):
            base = token.split("'")[1][0]
            digits = token.split("'")[1][1:]
            width = int(token.split("'")[0])
            value = int(digits, 2 if base == "b" else 16)
            nets.extend(f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1))
            index += 1
            continue
        name = clean(token)
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            name = f"{name}[{tokens[index + 2]}]"
            index += 4
        else:
            index += 1
        nets.append(name)
    return nets


# the netlist as drivers and loads, with blocks' pins by bit

class Design:
    def __init__(self, netlist, cells, blocks):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.inst_pins = {}
        self.port_net = {}
        for port, direction in netlist["ports"].items():
            self.port_net[port] = port
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, inst in netlist["insts"].items():
            master = inst["master"]
            pins = {}
            for pin, nets in inst["pins"].items():
                if master in cells:
                    if pin not in cells[master]["pins"]:
                        raise ValueError(f"{name}: {master} has no pin {pin}")
                    direction = cells[master]["pins"][pin][0]
                    bits = [pin]
                elif master in blocks:
                    direction = blocks[master].get(pin)
                    if direction is None:
                        raise ValueError(f"{name}: block {master} has no pin {pin}")
                    bits = [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
                else:
                    raise ValueError(f"{name}: no Liberty or block view for {master}")
                for bit, net in zip(bits, nets):
                    pins[bit] = net
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = ("inst", name, bit)
                    else:
                        self.loads.setdefault(net, []).append(("inst", name, bit))
            self.inst_pins[name] = pins

    def master(self, name):
        return self.netlist["insts"][name]["master"]

    def is_leaf_driver(self, driver):
        if driver[0] == "port":
            return True
        master = self.master(driver[1])
        return master not in self.cells or self.cells[master]["sequential"]

    def function(self, driver):
        master = self.master(driver[1])
        return self.cells[master]["pins"][driver[2]][1]

    def inputs(self, name):
        master = self.master(name)
        return [pin for pin, (direction, _) in self.cells[master]["pins"].items()
                if direction == "input" and pin in self.inst_pins[name]]


def leaf_name(driver):
    return f"port:{driver[1]}" if driver[0] == "port" else f"pin:{driver[1]}/{driver[2]}"


def leaf_value(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERN_BITS:
        digest += hashlib.sha256(f"{name}:{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERN_BITS // 8], "little")


def python_function(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return "(" + text.strip() + ")"


class Evaluator:
    """Signatures (random simulation) and structural keys of every net."""

    keys = {}

    def __init__(self, design):
        self.design = design
        self.signature = {}
        self.key = {}
        self.compiled = {}

    def intern(self, item):
        if item not in self.keys:
            self.keys[item] = len(self.keys)
        return self.keys[item]

    def net(self, net):
        if net in self.signature:
            return
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                value = int(current[-1])
                self.signature[current] = MASK if value else 0
                self.key[current] = self.intern(("const", value))
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.signature[current] = 0
                self.key[current] = self.intern(("undriven", current))
                stack.pop()
                continue
            if self.design.is_leaf_driver(driver):
                name = leaf_name(driver)
                self.signature[current] = leaf_value(name)
                self.key[current] = self.intern(("leaf", name))
                stack.pop()
                continue
            inst = driver[1]
            inputs = self.design.inputs(inst)
            pending = [self.design.inst_pins[inst][pin] for pin in inputs
                       if self.design.inst_pins[inst][pin] not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            function = self.design.function(driver)
            if function is None:
                raise ValueError(f"{inst}/{driver[2]} has no function")
            if function.strip() in ("0", "1"):
                value = int(function.strip())
                self.signature[current] = MASK if value else 0
                self.key[current] = self.intern(("const", value))
                stack.pop()
                continue
            if function not in self.compiled:
                self.compiled[function] = compile(python_function(function), function, "eval")
            values = {pin: self.signature[self.design.inst_pins[inst][pin]] for pin in inputs}
            self.signature[current] = eval(self.compiled[function], {}, values) & MASK
            pin_keys = {pin: self.key[self.design.inst_pins[inst][pin]] for pin in inputs}
            if re.fullmatch(r"\(?\s*(\w+)\s*\)?", function) and function.strip("() ") in pin_keys:
                self.key[current] = pin_keys[function.strip("() ")]
            else:
                self.key[current] = self.intern((function, tuple(sorted(pin_keys.items()))))
            stack.pop()


# Changed points: register and clock gate inputs, output ports and block
# inputs. Registers, ports and blocks carry the same names in both netlists,
# so their outputs are the common leaves of the comparison.

DATA_PINS = ("D", "ENA")


def points(design):
    found = {}
    for name, inst in design.netlist["insts"].items():
        master = inst["master"]
        pins = design.inst_pins[name]
        if master in design.cells and design.cells[master]["sequential"]:
            for pin in DATA_PINS:
                if pin in pins:
                    found[f"{name}/{pin}"] = pins[pin]
        elif master not in design.cells:
            for pin, net in pins.items():
                if design.driver.get(net) != ("inst", name, pin):
                    found[f"{name}/{pin}"] = net
    for port, direction in design.netlist["ports"].items():
        if direction == "output":
            found[f"port:{port}"] = design.port_net[port]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--release", required=True, help="routed netlist of the database")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="LEF of each hardened block")
    parser.add_argument("--ignore-pin", nargs="*", default=[], help="pins that only the routed netlist has")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="outputs that the layout drives, such as scan outputs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    blocks = {}
    for lef in args.block:
        blocks.update(read_block_lef(lef))

    release = Design(read_netlist(args.release, args.top), cells, blocks)
    eco = Design(read_netlist(args.eco, args.top), cells, blocks)
    old = Evaluator(release)
    new = Evaluator(eco)

    old_points = points(release)
    new_points = points(eco)
    ignored = set(args.ignore_pin)
    changed, added, restructured = [], [], []
    reached = reads_new_registers(eco, [point.rsplit("/", 1)[0] for point in new_points
                                        if not point.startswith("port:")
                                        and point.rsplit("/", 1)[0] not in release.netlist["insts"]])
    for point, net in sorted(new_points.items()):
        if point.startswith("port:") and any(fnmatch.fnmatchcase(point[5:], pattern) for pattern in args.ignore_port):
            continue
        new.net(net)
        if point not in old_points:
            if point.rsplit("/", 1)[0] in release.netlist["insts"] and point.rsplit("/", 1)[1] in ignored:
                continue
            added.append(point)
            continue
        old.net(old_points[point])
        if new.signature[net] != old.signature[old_points[point]]:
            changed.append(point)
        elif net in reached:
            # reads a new register, where random patterns can miss a rare select
            changed.append(point)
        elif new.key[net] != old.key[old_points[point]]:
            restructured.append(point)
    missing = [point for point in old_points if point not in new_points
               and not point.startswith("port:") and point.rsplit("/", 1)[1] not in ignored
               and point.rsplit("/", 1)[0] in eco.netlist["insts"]]
    removed_registers = sorted({point.rsplit("/", 1)[0] for point in old_points
                                if not point.startswith("port:")
                                and point.rsplit("/", 1)[0] not in eco.netlist["insts"]
                                and release.master(point.rsplit("/", 1)[0]) in cells
                                and cells[release.master(point.rsplit("/", 1)[0])]["sequential"]
                                and not release.master(point.rsplit("/", 1)[0]).startswith(("ICG", "DLL"))})
    if removed_registers:
        raise SystemExit(f"registers of the release that the ECO netlist lacks: {removed_registers[:10]}")
    if missing:
        raise SystemExit(f"points of the release that the ECO netlist lacks: {missing[:10]}")

    # every net of the release by structure, for reuse
    for net in list(release.driver) + [net for net in release.loads if net not in release.driver]:
        old.net(net)
    # A port's own net feeds only its port buffer, so a buffered copy of it
    # is taken where one exists.
    by_key = {}
    for net, key in old.key.items():
        if net.startswith("1'b"):
            continue
        driven_by_port = release.driver.get(net, ("port",))[0] == "port"
        if key not in by_key or (by_key[key][0] and not driven_by_port):
            by_key[key] = (driven_by_port, net)
    by_key = {key: net for key, (_, net) in by_key.items()}

    new_registers = sorted({point.rsplit("/", 1)[0] for point in added if not point.startswith("port:")})
    edits = []
    made = {}
    counter = [0]

    def build(net):
        new.net(net)
        key = new.key[net]
        driver = eco.driver.get(net)
        if driver is not None and driver[0] == "inst" and driver[1] in new_registers:
            return f"@{driver[1]}/{driver[2]}"
        if key in by_key:
            return by_key[key]
        if net in made:
            return made[net]
        if driver is None or eco.is_leaf_driver(driver):
            raise SystemExit(f"leaf {net} of the ECO netlist has no match in the release")
        inst = driver[1]
        inputs = {pin: build(eco.inst_pins[inst][pin]) for pin in eco.inputs(inst)}
        counter[0] += 1
        cell = f"eco_{counter[0]}"
        out_net = f"eco_net_{counter[0]}"
        edits.append(("cell", cell, eco.master(inst), driver[2], out_net,
                      " ".join(f"{pin}={value}" for pin, value in sorted(inputs.items()))))
        made[net] = out_net
        return out_net

    # a new register takes the clock net and scan enable of the release
    # register on the same clock whose name shares the longest start with its own
    for register in new_registers:
        clock = eco.inst_pins[register]["CLK"]
        new.net(clock)
        siblings = []
        for name, inst in release.netlist["insts"].items():
            pins = release.inst_pins[name]
            if "CLK" not in pins or "SE" not in pins:
                continue
            old.net(pins["CLK"])
            if old.signature[pins["CLK"]] == new.signature[clock]:
                shared = len(os.path.commonprefix([name, register]))
                siblings.append((-shared, name))
        if not siblings:
            raise SystemExit(f"no register of the release shares the clock of {register}")
        edits.append(("register", register, eco.master(register), min(siblings)[1]))
    for point in changed + added:
        target, pin = (point, "") if point.startswith("port:") else point.rsplit("/", 1)
        source = build(new_points[point])
        edits.append(("connect", target, pin, source))

    with open(args.output, "w") as handle:
        handle.write(f"# changed {len(changed)} points, added {len(added)}, new cells {counter[0]}\n")
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    print(f"eco_patch: {len(changed)} changed points, {len(added)} added, "
          f"{len(new_registers)} new registers, {counter[0]} new cells, "
          f"{len(restructured)} points with another structure and the same signature, kept")
    for point in changed + added:
        print(f"eco_patch: {point}")


def reads_new_registers(design, registers):
    """Nets that a combinational path joins to an output of a new register."""
    reached = set()
    frontier = [net for name in set(registers) for pin, net in design.inst_pins[name].items()
                if design.driver.get(net) == ("inst", name, pin)]
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for load in design.loads.get(net, []):
            if load[0] != "inst" or design.is_leaf_driver(("inst", load[1], load[2])):
                continue
            for pin, out in design.inst_pins[load[1]].items():
                if design.driver.get(out) == ("inst", load[1], pin):
                    frontier.append(out)
    return reached


def read_block_lef(path):
    pins = {}
    name = None
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    name = macro.group(1)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        pin_name = pin.group(1).replace("\\", "")
        base = re.sub(r"\[\d+\]$", "", pin_name)
        value = direction.group(1).lower() if direction else "input"
        pins[pin_name] = value
        pins.setdefault(base, value)
    return {name: pins}


if __name__ == "__main__":
    sys.exit(main())
