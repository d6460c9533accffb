#!/usr/bin/env python3
"""Clock network and register activity of a level over the sign-off window.

  clock_activity.py activity ACTIVITY_TCL OUT_TSV
  clock_activity.py report --activity TSV --trace DIR --instances TSV --report JSON --out DIR
"""
import argparse
import json
import math
import re
import sys
from collections import defaultdict

SETTER = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"\[\d+\]$")
INDEXED_SCOPE = re.compile(r"^(.*\])\.")
ROLES = ("tree_buffer", "clock_gate", "flop", "macro", "other")
# tree buffers, and flops whose data pins never toggle, must draw the same
# internal power with clock-only activity as in the sign-off run
MATCH = 1e-3
QUIET = 0.01


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


def parse_activity(path):
    """Rows of the activity file, then the one loop that applies them."""
    rows = {}
    tail = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            found = SETTER.match(line)
            if found and not tail:
                name = unescape(found.group(1))
                if name in rows:
                    raise InputError(f"{path}:{line_number}: {name} is given twice")
                where = f"{path}:{line_number}"
                density = number(found.group(2), where)
                duty = number(found.group(3), where)
                if density < 0 or not 0 <= duty <= 1:
                    raise InputError(f"{where}: activity {density} {duty} is out of range")
                rows[name] = (density, duty)
            elif line.strip() or tail:
                tail.append((line_number, line))
    if not rows:
        raise InputError(f"{path}: no activity rows")
    if tail:
        first_number, first = tail[0]
        if not first.startswith("foreach "):
            raise InputError(f"{path}:{first_number}: unparsed line {first[:80]!r}")
        depth = 0
        for line_number, line in tail:
            if SETTER.match(line):
                raise InputError(f"{path}:{line_number}: activity row after the applying loop")
            if depth == 0 and line_number != first_number and line.strip():
                raise InputError(f"{path}:{line_number}: unparsed line {line[:80]!r}")
            depth += line.count("{") - line.count("}")
        if depth != 0:
            raise InputError(f"{path}: the applying loop is not closed")
    return rows


def read_table(path, columns):
    """A tab-separated table as a list of dicts, holding at least COLUMNS."""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        rows = []
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{line_number}: {len(fields)} fields, header has {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")


def register_group(instance):
    return BIT_INDEX.sub("", FLOP_SUFFIX.sub("", instance))


def fmt(value, digits=4):
    return f"{value:.{digits}g}"


def activity_command(arguments):
    rows = parse_activity(arguments.activity_tcl)
    with open(arguments.out, "w") as handle:
        handle.write("name\tdensity\tduty\n")
        for name, (density, duty) in rows.items():
            if "\t" in name:
                raise InputError(f"{arguments.activity_tcl}: name {name!r} holds a tab")
            handle.write(f"{name}\t{density!r}\t{duty!r}\n")
    print(f"activity: {len(rows)} rows to {arguments.out}")


def report_command(arguments):
    activity = {}
    for row in read_table(arguments.activity, ("name", "density", "duty")):
        activity[row["name"]] = (number(row["density"], arguments.activity),
                                 number(row["duty"], arguments.activity))

    def toggle(key):
        if key not in activity:
            raise InputError(f"{key} is not in the window activity")
        return activity[key]

    trace = arguments.trace
    cells = read_table(f"{trace}/trace_cells.tsv", ("instance", "cell", "role", "clock", "gate", "depth"))
    pins = read_table(f"{trace}/trace_pins.tsv", ("instance", "pin", "use"))
    clock_only = read_table(f"{trace}/clock_only_power.tsv", ("instance", "internal_w", "leakage_w"))
    power_rows = read_table(arguments.instances, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    with open(arguments.report) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("clock_power_mw", "sequential_power_mw"):
        if key not in figures:
            raise InputError(f"{arguments.report}: no figure {key}")

    by_instance = {}
    for row in cells:
        if row["role"] not in ROLES:
            raise InputError(f"trace_cells.tsv: role {row['role']!r} of {row['instance']}")
        by_instance[row["instance"]] = row
    roots = sorted({row["clock"] for row in cells})
    frequency = {clock: toggle(clock)[0] / 2 for clock in roots}
    for clock, value in frequency.items():
        if value <= 0:
            raise InputError(f"clock {clock} does not toggle in the window")
    uses = {"clock_in": defaultdict(list), "input": defaultdict(list), "output": defaultdict(list)}
    for row in pins:
        if row["instance"] not in by_instance:
            raise InputError(f"trace_pins.tsv: {row['instance']} is not a traced cell")
        if row["use"] not in uses:
            raise InputError(f"trace_pins.tsv: use {row['use']!r} of {row['instance']}")
        uses[row["use"]][row["instance"]].append(row["pin"])
    clock_in, inputs, outputs = uses["clock_in"], uses["input"], uses["output"]
    power = {}
    for row in power_rows:
        power[row["instance"]] = {key: number(row[key], arguments.instances)
                                  for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
    only = {row["instance"]: {key: number(row[key], "clock_only_power.tsv") for key in ("internal_w", "leakage_w")}
            for row in clock_only}

    # every sequential cell of the sign-off run must be on a traced clock
    sequential = [name for name, row in ((row["instance"], row) for row in power_rows)
                  if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", row["cell"])]
    untraced = [name for name in sequential if name not in by_instance]
    if untraced:
        raise InputError(f"{len(untraced)} flops have no traced clock, first {untraced[:3]}")
    for name, row in by_instance.items():
        if name not in power:
            raise InputError(f"{name} is not in {arguments.instances}")
        if name not in only:
            raise InputError(f"{name} has no clock-only power")

    write_table(f"{arguments.out}/clock_cells.tsv", ("instance", "cell", "role", "clock", "gate", "depth"),
                [[row[key] for key in ("instance", "cell", "role", "clock", "gate", "depth")] for row in cells])

    # flops and their load rate
    flops = [row for row in cells if row["role"] == "flop"]
    flop_rows = []
    load_rate = {}
    for row in flops:
        name = row["instance"]
        if len(outputs[name]) != 1:
            raise InputError(f"flop {name} has outputs {outputs[name]}, not one")
        rate = toggle(f"{name}.{outputs[name][0]}")[0] / frequency[row["clock"]]
        load_rate[name] = rate
        flop_rows.append([name, row["cell"], row["clock"], row["gate"], f"{rate:.6f}"])
    write_table(f"{arguments.out}/flops.tsv", ("instance", "cell", "clock", "gate", "load_rate"), flop_rows)

    groups = defaultdict(list)
    for row in flops:
        groups[register_group(row["instance"])].append(row)
    group_rows = []
    for group, members in sorted(groups.items()):
        rates = [load_rate[row["instance"]] for row in members]
        group_rows.append([group, ",".join(sorted({row["clock"] for row in members})),
                           ",".join(sorted({row["gate"] for row in members})), len(members),
                           f"{sum(rates) / len(rates):.6f}", f"{max(rates):.6f}"])
    write_table(f"{arguments.out}/register_groups.tsv",
                ("group", "clock", "gate", "bits", "mean_load_rate", "max_load_rate"), group_rows)

    # clock gates
    gates = [row for row in cells if row["role"] == "clock_gate"]
    if len(gates) != arguments.gates:
        raise InputError(f"{len(gates)} clock gates traced, {arguments.gates} expected")
    behind = defaultdict(list)
    for row in cells:
        if row["gate"] != "-":
            behind[row["gate"]].append(row)
    gate_rows = []
    for row in gates:
        name = row["instance"]
        if len(outputs[name]) != 1:
            raise InputError(f"clock gate {name} has outputs {outputs[name]}, not one")
        if "ENA" not in inputs[name]:
            raise InputError(f"clock gate {name} has no enable pin ENA")
        root = toggle(row["clock"])[0]
        open_share = toggle(f"{name}.{outputs[name][0]}")[0] / root
        enable = toggle(f"{name}.ENA")[1]
        gated_flops = [member for member in behind[name] if member["role"] == "flop"]
        scope = INDEXED_SCOPE.match(name)
        if arguments.group_by_gate:
            group = re.sub(r"\.u_cell$", "", name)
        elif scope:
            group = scope.group(1)
        else:
            group = ",".join(sorted({register_group(member["instance"]) for member in gated_flops})) or name
        if any(group == row[1] for row in gate_rows):
            raise InputError(f"clock gates share the group {group}")
        gate_rows.append([name, group, len(gated_flops), f"{open_share:.6f}", f"{enable:.6f}"])
    write_table(f"{arguments.out}/gates.tsv", ("gate", "group", "flops", "open_share", "enable_high_share"), gate_rows)

    # power split, in mW
    def total(role, keys, source):
        return 1e3 * sum(source[row["instance"]][key] for row in cells if row["role"] == role for key in keys)

    buffer_internal = total("tree_buffer", ("internal_w",), power)
    buffer_check = total("tree_buffer", ("internal_w",), only)
    if abs(buffer_check - buffer_internal) > MATCH * buffer_internal:
        raise InputError(f"tree buffers draw {buffer_check:.4f} mW internal with clock-only activity "
                         f"and {buffer_internal:.4f} mW in the sign-off run")
    idle = [row["instance"] for row in flops
            if all(toggle(f"{row['instance']}.{pin}")[0] == 0 for pin in inputs[row["instance"]] + outputs[row["instance"]])
            and all(toggle(f"{row['instance']}.{pin}")[0] > 0 for pin in clock_in[row["instance"]])]
    idle_check = 1e3 * sum(only[name]["internal_w"] for name in idle)
    idle_internal = 1e3 * sum(power[name]["internal_w"] for name in idle)
    if not idle_internal or abs(idle_check - idle_internal) > MATCH * idle_internal:
        raise InputError(f"{len(idle)} idle flops draw {idle_check:.4f} mW internal with clock-only activity "
                         f"and {idle_internal:.4f} mW in the sign-off run")
    split = [
        ("tree_buffers", total("tree_buffer", ("internal_w", "leakage_w"), power),
         "internal + leakage of tree_buffer cells, sign-off instance power"),
        ("clock_gates", total("clock_gate", ("internal_w", "leakage_w"), power),
         "internal + leakage of clock gates, sign-off instance power"),
        ("clock_wire", total("tree_buffer", ("switching_w",), power) + total("clock_gate", ("switching_w",), power),
         "switching of nets driven by tree buffers and clock gates, sign-off instance power"),
    ]
    if any(row["role"] == "other" for row in cells):
        split.append(("other_clock_cells", total("other", ("total_w",), power),
                      "total of other cells on the clock network, sign-off instance power"))
    network = sum(row[1] for row in split)
    split.append(("clock_network", network, "sum of the rows above"))
    split.append(("report_clock_power", figures["clock_power_mw"], "clock_power_mw of the sign-off report"))
    split.append(("flop_clock_pins", total("flop", ("internal_w",), only),
                  "flop internal power, timer on final layout and TT parasitics, window activity on clock network pins only"))
    split.append(("macro_clock_pins", total("macro", ("internal_w",), only),
                  "macro internal power, same clock-only run"))
    split.append(("flops_total", total("flop", ("total_w",), power), "flop total, sign-off instance power"))
    split.append(("flops_internal", total("flop", ("internal_w",), power), "flop internal, sign-off instance power"))
    split.append(("report_sequential_power", figures["sequential_power_mw"],
                  "sequential_power_mw of the sign-off report"))
    write_table(f"{arguments.out}/clock_split.tsv", ("part", "mW", "method"),
                [[part, f"{value:.4f}", method] for part, value, method in split])

    # summary
    counts = defaultdict(int)
    for row in cells:
        counts[(row["clock"], row["role"])] += 1
    print("traced cells: " + ", ".join(f"{clock} {role} {counts[(clock, role)]}"
                                      for clock in roots for role in ROLES if counts[(clock, role)]))
    for part, value, method in split:
        print(f"split {part:26s} {value:9.4f} mW  {method}")
    print(f"clock network against the report: {network - figures['clock_power_mw']:+.3e} mW")
    print(f"tree buffer internal, clock-only run against sign-off: {buffer_check:.4f} / {buffer_internal:.4f} mW")
    print(f"{len(idle)} idle flops internal, clock-only run against sign-off: {idle_check:.4f} / {idle_internal:.4f} mW")
    kinds = defaultdict(list)
    for row in gate_rows:
        kinds[re.sub(r"\[\d+\]", "[]", row[0])].append(float(row[3]))
    for kind, shares in sorted(kinds.items()):
        print(f"open share {kind}: {len(shares)} gates, min {min(shares):.4f} mean {sum(shares) / len(shares):.4f} "
              f"max {max(shares):.4f}")
    gated = [name for name in load_rate if by_instance[name]["gate"] != "-"]
    ungated = [name for name in load_rate if by_instance[name]["gate"] == "-"]
    for label, names in (("gated", gated), ("ungated", ungated)):
        rates = [load_rate[name] for name in names]
        print(f"flops {label}: {len(names)}, mean load rate {sum(rates) / max(len(rates), 1):.4f}, "
              f"clock pin power {1e3 * sum(only[name]['internal_w'] for name in names):.4f} mW")
    quiet = [name for name in ungated if load_rate[name] < QUIET]
    print(f"ungated flops with load rate under {QUIET}: {len(quiet)}, "
          f"clock pin power {1e3 * sum(only[name]['internal_w'] for name in quiet):.4f} mW")
    ranked = sorted((row for row in group_rows if row[2] == "-"),
                    key=lambda row: row[3] * float(row[4]), reverse=True)
    print("largest ungated register groups by bits x mean load rate:")
    for row in ranked[:15]:
        print(f"  {row[0]}\t{row[1]}\tbits {row[3]}\tmean {row[4]}\tmax {row[5]}\tbits x rate {row[3] * float(row[4]):.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("activity")
    step.add_argument("activity_tcl")
    step.add_argument("out")
    step = commands.add_parser("report")
    for option in ("--activity", "--trace", "--instances", "--report", "--out"):
        step.add_argument(option, required=True)
    step.add_argument("--gates", type=int, required=True, help="clock gates the trace must hold")
    step.add_argument("--group-by-gate", action="store_true",
                        help="name each gate's group by the gate, for units with several gates a scope")
    arguments = parser.parse_args()
    try:
        if arguments.command == "activity":
            activity_command(arguments)
        else:
            report_command(arguments)
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL clock activity: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
