#!/usr/bin/env python3
"""Metal-only patch of a functional ECO: the changed RTL's new registers sample
a signal of the routed netlist, and some readers of that signal move to the
delayed copy or to its OR or AND with the signal, built from spare gates."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from eco_patch import (Design, Evaluator, leaf_value, points,  # noqa: E402
                       read_block_lef, read_liberty, read_netlist)

# A reader may matter only under a rare select, such as one register address
# in a read with the signal and its delayed copy apart (about one pattern in
# 30,000), so the patterns are far more than the functional patch needs.
eco_patch.PATTERN_BITS = 1 << 19
eco_patch.MASK = (1 << eco_patch.PATTERN_BITS) - 1
MASK = eco_patch.MASK

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


def popcount(value):
    return bin(value).count("1")


class Cone:
    """The logic between a set of nets and the register inputs and ports that
    they reach, evaluated again with some input pins given other values."""

    def __init__(self, design, evaluator, start_nets, point_of_net):
        self.design = design
        self.evaluator = evaluator
        self.order = []
        self.points = set()
        seen = set()
        stack = list(start_nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in point_of_net:
                self.points.update(point_of_net[net])
            for load in design.loads.get(net, []):
                if load[0] != "inst" or design.is_leaf_driver(("inst", load[1], load[2])):
                    continue
                for pin, out in design.inst_pins[load[1]].items():
                    if design.driver.get(out) == ("inst", load[1], pin):
                        stack.append(out)
        self.nets = seen
        # evaluation order: a net after every net of the cone that drives its cell
        done = set()
        for net in seen:
            self._visit(net, done)

    def _visit(self, net, done):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            driver = self.design.driver.get(current)
            inside = driver is not None and driver[0] == "inst" and current in self.nets \
                and not self.design.is_leaf_driver(driver)
            if not inside:
                done.add(current)
                continue
            if expanded:
                done.add(current)
                self.order.append(current)
                continue
            stack.append((current, True))
            for pin in self.design.inputs(driver[1]):
                source = self.design.inst_pins[driver[1]][pin]
                if source in self.nets and source not in done:
                    stack.append((source, False))

    def evaluate(self, overrides):
        values = {}
        evaluator = self.evaluator
        for net in self.order:
            inst, out_pin = self.design.driver[net][1], self.design.driver[net][2]
            inputs = {}
            for pin in self.design.inputs(inst):
                if (inst, pin) in overrides:
                    inputs[pin] = overrides[(inst, pin)]
                else:
                    source = self.design.inst_pins[inst][pin]
                    inputs[pin] = values[source] if source in values else evaluator.signature[source]
            function = self.design.function(self.design.driver[net])
            if function not in evaluator.compiled:
                from eco_patch import python_function
                evaluator.compiled[function] = compile(python_function(function), function, "eval")
            values[net] = eval(evaluator.compiled[function], {}, inputs) & MASK
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the database")
    parser.add_argument("--target", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--ignore-port", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    blocks = {}
    for lef in args.block:
        blocks.update(read_block_lef(lef))
    base = Design(read_netlist(args.base, args.top), cells, blocks)
    target = Design(read_netlist(args.target, args.top), cells, blocks)
    old = Evaluator(base)
    new = Evaluator(target)

    base_points = points(base)
    target_points = points(target)
    for point in list(target_points):
        if point.startswith("port:") and any(fnmatch.fnmatchcase(point[5:], pattern) for pattern in args.ignore_port):
            del target_points[point]

    # new registers of the changed RTL, each with its data source in the base
    new_registers = sorted({point.rsplit("/", 1)[0] for point in target_points
                            if not point.startswith("port:") and point.rsplit("/", 1)[0] not in base.netlist["insts"]})
    if len(new_registers) != 1:
        raise SystemExit(f"the patch handles one new register, the changed RTL has {new_registers}")
    register = new_registers[0]
    for net in list(base.driver) + [net for net in base.loads if net not in base.driver]:
        old.net(net)
    data = target.inst_pins[register]["D"]
    new.net(data)
    data_signature = new.signature[data]
    same = [net for net, signature in old.signature.items()
            if signature == data_signature and not net.startswith("1'b") and base.driver.get(net, ("port",))[0] == "inst"]
    inverse = [net for net, signature in old.signature.items()
               if signature == (~data_signature & MASK) and not net.startswith("1'b")
               and base.driver.get(net, ("port",))[0] == "inst"]
    if not same:
        raise SystemExit(f"no net of the base carries the data input of {register}")
    clock = target.inst_pins[register]["CLK"]
    new.net(clock)
    clock_nets = [net for net, signature in old.signature.items() if signature == new.signature[clock]
                  and base.driver.get(net, ("inst",))[0] == "port"]
    if len(clock_nets) != 1:
        raise SystemExit(f"the clock of {register} matches {clock_nets} in the base")
    output_pin = [pin for pin, (direction, _) in cells[target.master(register)]["pins"].items() if direction == "output"][0]
    if output_pin != "QN":
        raise SystemExit(f"{register} drives {output_pin}; the spare flops drive QN")
    q_bar = leaf_value(f"pin:{register}/QN")
    signal = data_signature
    delayed = ~q_bar & MASK

    # readers of the signal and of its complement, through buffers and inverters
    family = set(same) | set(inverse)
    readers = []
    for net in sorted(family):
        for load in base.loads.get(net, []):
            if load[0] != "inst":
                continue
            master = base.master(load[1])
            outputs = [out for pin, out in base.inst_pins[load[1]].items() if base.driver.get(out) == ("inst", load[1], pin)]
            if master.startswith(BUFFERS + INVERTERS) and all(out in family for out in outputs):
                continue
            readers.append((load[1], load[2], net in inverse))

    # The choices for a reader, as the value it should see in place of the signal.
    choices = {
        "keep": signal,
        "delayed": delayed,
        "either": signal | delayed,
        "both": signal & delayed,
    }

    point_of_net = {}
    for point, net in base_points.items():
        point_of_net.setdefault(net, []).append(point)
    reader_nets = [base.inst_pins[inst][pin] for inst, pin, _ in readers]
    starts = []
    for inst, pin, _ in readers:
        for out_pin, out in base.inst_pins[inst].items():
            if base.driver.get(out) == ("inst", inst, out_pin):
                starts.append(out)
    cone = Cone(base, old, starts, point_of_net)
    # a reader that is itself a register input
    for inst, pin, _ in readers:
        point = f"{inst}/{pin}"
        if point in base_points:
            cone.points.add(point)

    wanted = {}
    for point in cone.points:
        if point not in target_points:
            raise SystemExit(f"point {point} of the base is missing in the changed RTL")
        new.net(target_points[point])
        wanted[point] = new.signature[target_points[point]]

    def reader_value(choice, inverted):
        value = choices[choice]
        return (~value & MASK) if inverted else value

    def mismatch(selection):
        overrides = {(inst, pin): reader_value(choice, inverted)
                     for (inst, pin, inverted), choice in zip(readers, selection)}
        values = cone.evaluate(overrides)
        total = 0
        for point in cone.points:
            inst, pin = ("", "") if point.startswith("port:") else point.rsplit("/", 1)
            if (inst, pin) in overrides:
                value = overrides[(inst, pin)]
            else:
                net = base_points[point]
                value = values.get(net, old.signature.get(net))
            total += popcount(value ^ wanted[point])
        return total

    # every point that the readers do not reach must already agree
    outside = [point for point, net in target_points.items()
               if point in base_points and point not in cone.points]
    for point in outside:
        new.net(target_points[point])
        if new.signature[target_points[point]] != old.signature[base_points[point]]:
            raise SystemExit(f"{point} changes, but no reader of the sampled signal reaches it")

    # coordinate descent over the readers' choices
    selection = ["keep"] * len(readers)
    best = mismatch(selection)
    improved = True
    while improved and best:
        improved = False
        for index in range(len(readers)):
            for choice in choices:
                if choice == selection[index]:
                    continue
                trial = list(selection)
                trial[index] = choice
                score = mismatch(trial)
                if score < best:
                    best, selection, improved = score, trial, True
    if best:
        raise SystemExit(f"no choice of readers gives the changed RTL: {best} pattern bits differ")

    # gates for the chosen values, from the signal, its complement and the
    # spare flop's QN (the delayed signal's complement)
    signal_net = same[0]
    inverse_net = inverse[0] if inverse else None
    gates = []
    made = {}

    def gate(kind, inputs):
        key = (kind, tuple(sorted(inputs.items())))
        if key not in made:
            name = f"g{len(gates) + 1}"
            gates.append((name, kind, inputs))
            made[key] = f"@{name}"
        return made[key]

    def complement_of_signal():
        return inverse_net if inverse_net else gate("inv", {"A": signal_net})

    def source(value_name, inverted):
        if value_name == "delayed":
            return gate("inv", {"A": "@flop"}) if not inverted else "@flop"
        if value_name == "either":
            positive = gate("nand2", {"A": complement_of_signal(), "B": "@flop"})
            return positive if not inverted else gate("nor2", {"A": signal_net, "B": gate("inv", {"A": "@flop"})})
        if value_name == "both":
            positive = gate("nor2", {"A": complement_of_signal(), "B": "@flop"})
            return positive if not inverted else gate("nand2", {"A": signal_net, "B": gate("inv", {"A": "@flop"})})
        raise ValueError(value_name)

    rewires = []
    for (inst, pin, inverted), choice in zip(readers, selection):
        if choice == "keep":
            continue
        rewires.append((inst, pin, source(choice, inverted)))

    with open(args.output, "w") as handle:
        handle.write(f"# {register} samples {signal_net}; {len(rewires)} readers move, {len(gates)} gates\n")
        handle.write(f"flop\t{register}\t{signal_net}\t{clock_nets[0]}\n")
        for name, kind, inputs in gates:
            handle.write(f"gate\t{name}\t{kind}\t" + " ".join(f"{pin}={value}" for pin, value in sorted(inputs.items())) + "\n")
        for inst, pin, value in rewires:
            handle.write(f"rewire\t{inst}\t{pin}\t{value}\n")
    print(f"eco_rewire: {register} samples {signal_net} on {clock_nets[0]}; "
          f"{len(readers)} readers, {len(rewires)} move, {len(gates)} gates; "
          f"{len(cone.points)} register inputs and ports checked in the readers' cone")
    for (inst, pin, inverted), choice in zip(readers, selection):
        print(f"eco_rewire: {inst}/{pin} ({base.master(inst)}{', complement' if inverted else ''}): {choice}")


if __name__ == "__main__":
    sys.exit(main())
