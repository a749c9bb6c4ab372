#!/usr/bin/env python3
"""usage: signoff_excerpt.py REPORT_JSON DESCRIPTION > EXCERPT"""
import json
import os
import re
import sys


def build_paths(build):
    """Write paths under the build folder's real place as build/..., so that
    an excerpt names no folder of the machine that ran it."""
    real = os.path.realpath(build)
    if not os.path.isdir(build) or real == os.path.abspath(build):
        return lambda text: text
    pattern = re.compile(r"(?:\.\./)+" + re.escape(real.lstrip("/")) + r"|" + re.escape(real))
    return lambda text: pattern.sub("build", text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_excerpt.py REPORT_JSON DESCRIPTION")
    path, description = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        report = json.load(handle)
    checks = report["checks"]
    local = build_paths("build")
    lines = [
        f"Excerpt of a sign-off report, written by tests/flow/signoff_excerpt.py from {path}",
        f"signoff {report['version']}, {report['name']}: {description}",
        "",
    ]
    by_state = {}
    for name, check in checks.items():
        by_state.setdefault(check["status"].upper(), []).append(name)
    for state in ("FAIL", "ERROR", "OPEN", "PASS", "N/A"):
        if state in by_state:
            lines.append(f"{state}: {' '.join(by_state[state])}")
    known = {"FAIL", "ERROR", "OPEN", "PASS", "N/A"}
    for state in sorted(set(by_state) - known):
        lines.append(f"{state}: {' '.join(by_state[state])}")
    lines.append("")
    lines.append("failed or open items")
    missing = True
    for name, check in checks.items():
        for item in check.get("items", []):
            if item["status"] not in ("pass", "n/a"):
                missing = False
                lines.append(f"  {name} {item['name']}: {item['text']}")
                if item.get("pending"):
                    lines.append(f"    pending: {item['pending']}")
    if missing:
        lines.append("  none")
    lines.append("")
    lines.append("worst slack by mode and corner")
    for item in checks.get("slack", {}).get("items", []):
        if item["name"].split("/")[0] in ("setup", "hold"):
            lines.append(f"  {item['name']}: {item['text']}")
    lines.append("")
    lines.append("selected items")
    wanted = {
        "clocks": ("port_skew/func/SS", "slew/func/TT"),
        "drc": ("deck",),
        "lvs": ("opens", "shorts", "ports"),
        "ir": ("drop/VDD", "drop/VSS"),
        "power": None,
        "coverage": None,
        "mutants": None,
    }
    for name, items in wanted.items():
        for item in checks.get(name, {}).get("items", []):
            if items is None or item["name"] in items:
                lines.append(f"  {name} {item['name']}: {item['text']}")
    lines.append("")
    lines.append("notes")
    for name, check in checks.items():
        notes = check.get("notes", [])
        for note in notes[:4]:
            lines.append(f"  {name}: {note}")
        if len(notes) > 4:
            lines.append(f"  {name}: and {len(notes) - 4} more notes in the report")
    lines.append("")
    lines.append(f"verdict: {report['verdict']}")
    print("\n".join(local(line) for line in lines))


if __name__ == "__main__":
    main()
