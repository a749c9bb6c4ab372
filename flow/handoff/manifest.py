"""Writes the hand-off manifest: each file with its level, view, corner, mode,
size and SHA-256, the commit that it was built from, where a top built by an
ECO came from, and the release and speed grade."""
import csv
import hashlib
import pathlib
import re
import sys

LEVELS = ("uelzen_bin", "bin_slice", "front_end")
CORNERS = {"slow": "SS 0.63 V 100 C", "typical": "TT", "fast": "FF"}


def describe(name):
    if name in ("runs.rst", "signoff.csv"):
        return "project", "runs table", "-", "-"
    match = re.fullmatch(r"(\w+?)\.(slow|typical|fast)\.lib", name)
    if match:
        return match[1], "Liberty timing model", CORNERS[match[2]], "func"
    match = re.fullmatch(r"(\w+?)\.(func|shift)\.sdc", name)
    if match:
        return match[1], "constraints", "every corner", match[2]
    match = re.fullmatch(r"(\w+)\.(gds|lef|v|spef)", name)
    if match:
        view = {"gds": "GDS with every partition merged" if match[1] == "uelzen_bin" else "GDS",
                "lef": "LEF abstract", "v": "netlist", "spef": "extracted parasitics"}[match[2]]
        corner = "one RC set for every corner" if match[2] == "spef" else "-"
        return match[1], view, corner, "-"
    raise SystemExit(f"manifest: no rule for {name}")


def main():
    folder = pathlib.Path(sys.argv[1])
    commit = sys.argv[2]
    top_source = sys.argv[3] if len(sys.argv) > 3 else "layout flow"
    release = sys.argv[4] if len(sys.argv) > 4 else "-"
    rows = []
    for path in sorted(folder.iterdir()):
        if path.name == "MANIFEST.csv":
            continue
        level, view, corner, mode = describe(path.name)
        if level not in LEVELS + ("project",):
            raise SystemExit(f"manifest: {path.name} names no level")
        data = path.read_bytes()
        if not data:
            raise SystemExit(f"manifest: {path.name} is empty")
        source = top_source if level == "uelzen_bin" else "layout flow" if level != "project" else "-"
        rows.append([path.name, level, view, corner, mode, len(data), hashlib.sha256(data).hexdigest(), commit, source, release])
    with open(folder / "MANIFEST.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "view", "corner", "mode", "bytes", "sha256", "commit", "source", "release"])
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files, commit {commit}")


main()
