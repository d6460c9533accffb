#!/usr/bin/env python3
"""Each rail's static IR drop from sign-off power and IR runs at bump offsets.

Run as: ir_summary.py build/bump_offsets/NAME ... ; each NAME has its feed-point
file NAME.bumps.toml (written by bump_offsets.py, offsets in its header) and
its run's report in build/signoff/ir_NAME/report.json. One line per run and
rail; a run without a report, without the ir check or with an unread item
fails the summary.
"""
import json
import os
import re
import sys

HEADER = re.compile(r"^# (VDD|VSS) grid origin \((\S+), (\S+)\) um from the tile's corner: (\d+) pads, (\d+) feed points(?:, longest way (\S+) um)?$")
DROP = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$")


def main():
    if len(sys.argv) < 2:
        sys.exit("ir_summary: no run given")
    failed = False
    print("run                 rail  origin_um         pads  feeds  longest_um  drop_pct  drop_mv  limit  worst at")
    for stem in sys.argv[1:]:
        name = os.path.basename(stem)
        grids = {}
        try:
            with open(stem + ".bumps.toml") as handle:
                for line in handle:
                    found = HEADER.match(line.rstrip("\n"))
                    if found:
                        grids[found.group(1)] = found.groups()[1:]
        except OSError as error:
            print(f"FAIL {name}: {error}")
            failed = True
            continue
        report = os.path.join("build", "signoff", "ir_" + name, "report.json")
        try:
            with open(report) as handle:
                checks = json.load(handle)["checks"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {name}: no report ({error})")
            failed = True
            continue
        ir = checks.get("ir") if isinstance(checks, dict) else None
        if not ir or "items" not in ir:
            print(f"FAIL {name}: the report has no ir check")
            failed = True
            continue
        for rail in ("VDD", "VSS"):
            item = next((entry for entry in ir["items"] if entry.get("name") == f"drop/{rail}"), None)
            grid = grids.get(rail)
            found = DROP.match(item.get("text", "")) if item else None
            if not item or not grid or not found:
                print(f"FAIL {name} {rail}: no drop item or no offset header")
                failed = True
                continue
            way = grid[4] if grid[4] else "-"
            print(f"{name:18}  {rail:4}  ({float(grid[0]):6.3f}, {float(grid[1]):6.3f})  {grid[2]:>4}  {grid[3]:>5}  "
                  f"{way:>10}  {float(found.group(1)):8.2f}  {float(found.group(3)):7.1f}  {found.group(2):>5}  "
                  f"{found.group(4)} ({found.group(5)}, {found.group(6)})  {item['status'].upper()}")
            if item["status"] != "pass":
                failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
