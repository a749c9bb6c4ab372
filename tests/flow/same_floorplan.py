"""Compares the floorplan of a layout with that of a reference layout: the
die, and the place and orientation of every macro and partition instance.
Cells, wires and pins are left to sign-off's frozen check."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def floorplan(path, masters):
    die = None
    blocks = {}
    in_components = False
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL same_floorplan: {path} can't be read ({error.strerror})")
    with handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = " ".join(line.split()[1:-1])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and any(re.fullmatch(pattern, match[2]) for pattern in masters):
                    blocks[match[1]] = (match[2], int(match[4]), int(match[5]), match[6])
    if die is None:
        sys.exit(f"FAIL same_floorplan: {path} has no DIEAREA")
    return die, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("reference")
    parser.add_argument("--master", action="append", required=True,
                        help="regular expression for the masters compared, once each")
    arguments = parser.parse_args()

    die, blocks = floorplan(arguments.layout, arguments.master)
    reference_die, reference_blocks = floorplan(arguments.reference, arguments.master)
    faults = []
    if die != reference_die:
        faults.append(f"die {die} against {reference_die}")
    if not reference_blocks:
        faults.append("the reference holds no instance of the masters given")
    for name in sorted(set(blocks) | set(reference_blocks)):
        if name not in blocks:
            faults.append(f"{name} missing")
        elif name not in reference_blocks:
            faults.append(f"{name} not in the reference")
        elif blocks[name] != reference_blocks[name]:
            faults.append(f"{name} at {blocks[name]} against {reference_blocks[name]}")
    if faults:
        print(f"FAIL same_floorplan {arguments.layout}: {len(faults)} differences: " + "; ".join(faults[:8]))
        sys.exit(1)
    print(f"PASS same_floorplan {arguments.layout}: die {die} and {len(blocks)} instances as in {arguments.reference}")


if __name__ == "__main__":
    main()
