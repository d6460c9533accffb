#!/usr/bin/env python3
"""Compare two levels' timing models port by port.

usage: lib_ports.py A_SLOW A_FAST B_SLOW B_FAST

For each port, each related clock and each kind of arc (clock to output,
setup, hold), the worst value of the arc's tables is taken at each corner,
and the two levels' figures are printed side by side, in ps, with B less A.
The bits of a bus are taken together, as the worst bit. The comparison fails
if a port or an arc is in one level's models and not in the other's, or if a
model holds no arc.
"""
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
KIND = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'-?\d+(?:\.\d+)?(?:e-?\d+)?')
BIT = re.compile(r'\[\d+\]$')

KINDS = {"rising_edge": "clock to output", "setup_rising": "setup", "hold_rising": "hold",
         "falling_edge": "clock to output (fall)", "setup_falling": "setup (fall)", "hold_falling": "hold (fall)",
         "max_clock_tree_path": "clock tree max", "min_clock_tree_path": "clock tree min"}


def read_model(path):
    """{(port, related, kind): worst table value} of one model"""
    arcs = defaultdict(lambda: float("-inf"))
    port = related = kind = None
    table = None
    with open(path) as handle:
        for line in handle:
            found = PIN.match(line)
            if found:
                port = BIT.sub("", found.group(1))
                related, kind = "-", "combinational"
                continue
            found = RELATED.match(line)
            if found:
                related = found.group(1)
                continue
            found = KIND.match(line)
            if found:
                kind = KINDS.get(found.group(1), found.group(1))
                continue
            if TABLE.match(line):
                table = []
                continue
            if table is not None:
                if "values" in line or line.strip().startswith('"'):
                    table.extend(float(v) for v in VALUES.findall(line.split("values", 1)[-1]))
                if line.strip().startswith("}"):
                    if port is None or not table:
                        sys.exit(f"lib_ports: {path}: a table outside a port's timing arc, or empty")
                    key = (port, related, kind)
                    arcs[key] = max(arcs[key], max(table))
                    table = None
    if not arcs:
        sys.exit(f"lib_ports: {path}: no timing arc read")
    return arcs


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    a = {"slow": read_model(sys.argv[1]), "fast": read_model(sys.argv[2])}
    b = {"slow": read_model(sys.argv[3]), "fast": read_model(sys.argv[4])}
    failed = False
    for corner in ("slow", "fast"):
        only_a = sorted(set(a[corner]) - set(b[corner]))
        only_b = sorted(set(b[corner]) - set(a[corner]))
        for key in only_a:
            print(f"FAIL {corner}: arc {key} only in the first level")
        for key in only_b:
            print(f"FAIL {corner}: arc {key} only in the second level")
        failed |= bool(only_a or only_b)
    print(f"{'port':24} {'clock':11} {'arc':16} {'slow A':>8} {'slow B':>8} {'B-A':>7} {'fast A':>8} {'fast B':>8} {'B-A':>7}")
    worst = defaultdict(lambda: (float("-inf"), None))
    for key in sorted(set(a["slow"]) & set(b["slow"]) & set(a["fast"]) & set(b["fast"])):
        port, related, kind = key
        row = [f"{port:24} {related:11} {kind:16}"]
        for corner in ("slow", "fast"):
            delta = b[corner][key] - a[corner][key]
            row.append(f"{a[corner][key]:8.1f} {b[corner][key]:8.1f} {delta:+7.1f}")
            if delta > worst[(kind, corner)][0]:
                worst[(kind, corner)] = (delta, port)
        print(" ".join(row))
    for (kind, corner), (delta, port) in sorted(worst.items()):
        print(f"largest rise, {kind} at {corner}: {delta:+.1f} ps ({port})")
    print(f"ports compared: {len({key[0] for key in a['slow']})}; {'FAIL' if failed else 'PASS'} same ports and arcs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
