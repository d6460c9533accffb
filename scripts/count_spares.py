#!/usr/bin/env python3
"""Counts the spare cells that each change of a metal-only revision takes.

A spare cell is taken when one of its logic inputs has left its group's
tie-low net. It belongs to the change whose prefix names the net on its output,
or for a flop the net on its D input; the revision (b0 or c1, the second
argument, b0 when left out) gives the changes and their prefixes. Exits 1 when a change takes more than
the limit, when a taken spare belongs to no change, or when the netlist holds
no spare cell at all."""
import collections
import re
import sys

LIMIT = 30
# each revision's changes by the prefix of their nets
REVISIONS = {
    "b0": {"b0_ready_": "query_ready threshold and late acceptance", "b0_cap_": "cap sticky status bit"},
    "c1": {"c1_hold_": "query hold", "c1_held_": "HELD status bit"},
}
OUTPUTS = {"Y", "QN", "Q"}
SKIPPED = {"CLK", "SE", "SI"}


def instances(path):
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in pattern.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if name.startswith("spare_"):
            yield name, match.group(1), {p.group(1): p.group(2).strip().lstrip("\\") for p in pin.finditer(match.group(3))}


def main():
    netlist = sys.argv[1]
    revision = sys.argv[2] if len(sys.argv) > 2 else "b0"
    if revision not in REVISIONS:
        print(f"FAIL spares: no revision {revision}")
        return 1
    changes = REVISIONS[revision]
    total = 0
    taken = collections.defaultdict(list)
    failures = []
    for name, cell, pins in instances(netlist):
        total += 1
        group = re.match(r"(spare_\d+)_", name).group(1)
        inputs = {p: n for p, n in pins.items() if p not in OUTPUTS and p not in SKIPPED}
        if all(n == group + "_low" for n in inputs.values()):
            continue
        label = pins.get("D") if "D" in pins else next((pins[p] for p in OUTPUTS if p in pins), "")
        change = next((prefix for prefix in changes if label.startswith(prefix)), None)
        if change is None:
            failures.append(f"{name} ({cell}) is taken but its net {label} names no change")
            continue
        taken[change].append(f"{name} ({cell})")
    if total == 0:
        print(f"FAIL spares: {netlist} holds no spare cell")
        return 1
    for prefix, description in changes.items():
        cells = taken[prefix]
        verdict = "PASS" if len(cells) <= LIMIT else "FAIL"
        print(f"{verdict} {prefix.rstrip('_')}: {len(cells)} spare cells (at most {LIMIT}), {description}")
        for cell in sorted(cells):
            print(f"    {cell}")
        if len(cells) > LIMIT:
            failures.append(f"{prefix} takes {len(cells)} spare cells")
    used = sum(len(cells) for cells in taken.values())
    print(f"spare cells: {used} taken, {total - used} left of {total}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
