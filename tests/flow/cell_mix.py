#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLOPS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SCAN_READY = re.compile(r"^(DFFHQN|SDFH)x")
SUPPORT = re.compile(r"^(BUF|HB|TIEHI|TIELO|TAPCELL|FILLER|DECAP)")


def instances(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S):
        if match[1] not in KEYWORDS:
            yield match[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of the standard cells, in percent")
    parser.add_argument("--latches", action="store_true", help="lockup latches are allowed")
    args = parser.parse_args()

    counts = collections.Counter(instances(args.netlist))
    flavour = collections.Counter()
    macros = collections.Counter()
    flops = collections.Counter()
    fast_flops = 0
    support = 0
    for cell, count in counts.items():
        kit = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL|SRAM)", cell)
        if not kit:
            macros[cell] += count
            continue
        flavour[FLAVOURS[kit[2]]] += count
        base = kit[1]
        if FLOPS.match(base):
            flops[base] += count
            fast_flops += count if kit[2] != "L" else 0
        if SUPPORT.match(base):
            support += count

    cells = sum(flavour.values())
    registers = sum(flops.values())
    print(f"standard cells     {cells}")
    print(f"logic cells        {cells - support} (buffers and ties left out)")
    print(f"registers          {registers}")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        share = 100.0 * flavour[name] / cells if cells else 0.0
        print(f"{name:<18} {flavour[name]} ({share:.1f}%)")
    for name, count in sorted(macros.items()):
        print(f"instance of {name:<7} {count}")

    faults = []
    slvt = 100.0 * flavour["SLVT"] / cells if cells else 0.0
    if args.max_slvt is not None and slvt > args.max_slvt:
        faults.append(f"SLVT is {slvt:.1f}% of the cells (at most {args.max_slvt:g}%)")
    for cell, count in sorted(flops.items()):
        latch = cell.startswith(("DHL", "DLL"))
        if not SCAN_READY.match(cell) and not (latch and args.latches):
            faults.append(f"{count} x {cell} has no scan twin")
    if fast_flops:
        faults.append(f"{fast_flops} registers are not LVT")
    if flavour["SRAM"]:
        faults.append(f"{flavour['SRAM']} cells of the SRAM flavour")
    for fault in faults:
        print(f"fault: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
