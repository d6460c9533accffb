#!/usr/bin/env python3
"""Group a sign-off power run's instance table by unit, class and kind.

Registers and hierarchical cells are placed by their names. The flat
netlist's own cells (_NNNN_, buffers the layout added) are split over the
units of the registers, macros and ports their outputs reach through other
such cells, in proportion to those endpoints, or of their inputs where the
outputs reach none. Any instance that ends in no known unit is an error.
"""
import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib

from clock_activity import InputError, read_table

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

UNITS = [
    "lane issue", "contexts", "walk lane pipeline", "distance units", "stack interface",
    "radius controller", "crossbars", "bank wrappers", "dispatch", "loader", "result merge",
    "register port", "event counters", "synchronizers", "scan chain", "clock tree", "spares",
    "tap and fill",
]

# first match wins; names with the bit index and the register suffix left on
NAME_RULES = [
    (r"(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW)_", "tap and fill"),
    (r"spare_\d+_", "spares"),
    (r"(clkbuf_|sram_clock_buffer_|clk_fabric_delay_)", "clock tree"),
    (r"scan_lockup_", "scan chain"),
    (r"g_lane\[\d+\]\.u_lane\.u_issue\.", "lane issue"),
    (r"g_lane\[\d+\]\.u_lane\.g_context\[\d+\]\.", "contexts"),
    (r"g_lane\[\d+\]\.u_lane\.u_distance\.", "distance units"),
    (r"g_lane\[\d+\]\.u_lane\.u_stack\.", "stack interface"),
    (r"g_lane\[\d+\]\.u_lane\.u_radius\.", "radius controller"),
    (r"g_lane\[\d+\]\.u_lane\.", "walk lane pipeline"),
    (r"u_xbar\.", "crossbars"),
    (r"u_(node|particle)_bank\d\.", "bank wrappers"),
    (r"(u_dispatch\.|query_|u_query_beat_gate\.)", "dispatch"),
    (r"(u_loader\.|load_|u_load_beat_gate\.)", "loader"),
    (r"u_result_merge\.", "result merge"),
    (r"(u_regport\.|u_status\.)", "register port"),
    (r"u_counters\.", "event counters"),
    (r"(u_config_cdc\.|u_snapshot_cdc\.|u_core_reset\.|u_fabric_reset\.)", "synchronizers"),
]

PORT_UNITS = [
    ("query_", "dispatch"),
    ("load_", "loader"),
    ("result_", "result merge"),
    ("ahb_", "register port"),
    ("scan_", "scan chain"),
    ("rst_", "synchronizers"),
    ("clk_", "clock tree"),
]

# cells the netlist names after itself or that the layout added; placed by connectivity
UNNAMED = re.compile(r"(_\d+_|rebuffer\d+|hold\d+|remap\d+|input\d+|output\d+|load_slew\d+|"
                     r"split\d+|wire\d+|max_cap\d+|max_length\d+|clone\d+|place\d+)$")

CLOCK_GATE = re.compile(r"ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MACRO = re.compile(r"^fake(ram|regfile)_")


# the macros' timing views charge this energy on every edge of a clock pin
MACRO_CLOCK_PINS = {"fakeram_256x128": ["clk"], "fakeregfile_128x64": ["rclk", "wclk"]}


class BreakdownError(Exception):
    pass


def read_activity(path, names):
    """Transitions per second of the named pins, from the power run's activity file.

    The file is a block of Tcl array settings and then the loop that applies them.
    """
    wanted = {name: None for name in names}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                raise BreakdownError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                wanted[name] = float(match.group(2))
    missing = [name for name, rate in wanted.items() if rate is None]
    if missing:
        raise BreakdownError(f"{path}: no activity for {', '.join(missing[:3])}")
    return wanted


def registers_by_unit(flops_path, clock_only_path, out):
    """Gated and ungated flops of each unit, with their load rates and clock-pin power."""
    power = {row["instance"]: float(row["internal_w"])
             for row in read_table(clock_only_path, ["instance", "internal_w"])}
    units = collections.defaultdict(lambda: {"gated": [], "ungated": []})
    groups = collections.defaultdict(list)
    for row in read_table(flops_path, ["instance", "gate", "load_rate"]):
        unit = name_unit(row["instance"])
        if unit is None:
            raise BreakdownError(f"flop {row['instance']} is in no known unit")
        if row["instance"] not in power:
            raise BreakdownError(f"flop {row['instance']} has no clock-only power")
        try:
            rate = float(row["load_rate"])
        except ValueError:
            raise BreakdownError(f"flop {row['instance']}: load rate '{row['load_rate']}'")
        units[unit]["gated" if row["gate"] != "-" else "ungated"].append((rate, power[row["instance"]]))
        if row["gate"] == "-":
            group = re.sub(r"(\[\d+\])?(\$_\w+)?$", "", row["instance"])
            groups[(unit, group)].append((rate, power[row["instance"]]))
    with open(out.replace(".tsv", "_ungated_groups.tsv"), "w") as handle:
        handle.write("unit\tgroup\tbits\tmean_load_rate\tmax_load_rate\tclock_pin_mw\n")
        for (unit, group), flops in sorted(groups.items(), key=lambda item: -sum(p for _, p in item[1])):
            rates = [r for r, _ in flops]
            handle.write(f"{unit}\t{group}\t{len(flops)}\t{sum(rates) / len(rates):.4f}\t{max(rates):.4f}\t"
                         f"{sum(p for _, p in flops) * 1000:.4f}\n")
    with open(out, "w") as handle:
        handle.write("unit\tgated_flops\tgated_clock_pin_mw\tungated_flops\tungated_mean_load_rate\t"
                     "ungated_under_1pct\tungated_clock_pin_mw\tungated_idle_clock_pin_mw\n")
        for unit in sorted(units, key=lambda u: -sum(p for _, p in units[u]["ungated"])):
            gated, ungated = units[unit]["gated"], units[unit]["ungated"]
            mean = sum(r for r, _ in ungated) / len(ungated) if ungated else 0.0
            idle = [(r, p) for r, p in ungated if r < 0.01]
            handle.write(f"{unit}\t{len(gated)}\t{sum(p for _, p in gated) * 1000:.4f}\t{len(ungated)}\t{mean:.4f}\t"
                         f"{len(idle)}\t{sum(p for _, p in ungated) * 1000:.4f}\t{sum(p for _, p in idle) * 1000:.4f}\n")


def read_macro_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return {cell: float(value) for cell, value in limits["power"]["macro_mw"].items()}
    except (KeyError, AttributeError, ValueError):
        raise BreakdownError(f"{path}: no [power] macro_mw table")


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            try:
                row = {name: fields[index[name]] for name in COLUMNS[:2]}
                for name in COLUMNS[2:]:
                    row[name] = float(fields[index[name]])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read '{line.strip()}'")
            rows.append(row)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_directions(paths):
    """Output pins of each Liberty cell."""
    outputs = {}
    cell = pin = None
    token = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                for kind, name, direction in token.findall(line):
                    if kind == "cell":
                        cell, pin = name, None
                        outputs.setdefault(cell, set())
                    elif kind:
                        pin = name
                    elif cell and pin and direction == "output":
                        outputs[cell].add(pin)
    if not any(outputs.values()):
        raise BreakdownError("no output pins found in the Liberty files")
    return outputs


NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")


def nets_of(expression):
    text = expression.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for token in NET.findall(text):
        if "'" in token:
            continue
        nets.append(token[1:] if token.startswith("\\") else token)
    return nets


def read_netlist(path, outputs):
    """Instances with their input and output nets, ports with their direction."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise BreakdownError(f"{path}: no module")
    body = match.group(3)
    ports = {}
    instances = {}
    aliases = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith("//"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            for name in statement.split()[1:]:
                if not name.startswith("["):
                    ports[name.rstrip(",;")] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=")
            aliases.append((nets_of(left)[0], nets_of(right)))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not found:
            raise BreakdownError(f"{path}: cannot read '{statement[:80]}'")
        cell, name, pins = found.groups()
        name = name[1:] if name.startswith("\\") else name
        if cell not in outputs:
            raise BreakdownError(f"{path}: cell {cell} of {name} is in no Liberty file")
        driven, read = [], []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            (driven if pin in outputs[cell] else read).extend(nets_of(expression))
        instances[name] = (cell, driven, read)
    return ports, instances, aliases


def port_unit(net):
    for prefix, unit in PORT_UNITS:
        if net.startswith(prefix):
            return unit
    return None


def name_unit(name):
    for pattern, unit in NAME_RULES:
        if re.match(pattern, name):
            return unit
    return None


def place_units(rows, ports, instances, aliases):
    """Unit shares of every instance: {instance: {unit: share}}."""
    canonical = {}
    for left, rights in aliases:
        for right in rights:
            canonical[right] = left
            canonical[left] = left

    def net(name):
        return canonical.get(name, name)

    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (cell, driven, read) in instances.items():
        for item in driven:
            drivers[net(item)].append(name)
        for item in read:
            sinks[net(item)].append(name)
    for name, direction in ports.items():
        if direction == "output":
            sinks[net(name)].append(("port", name))
        else:
            drivers[net(name)].append(("port", name))
    for left, rights in aliases:
        base = left.split("[")[0]
        if ports.get(base) == "output":
            sinks[net(left)].append(("port", base))

    fixed = {}
    for row in rows:
        name = row["instance"]
        if UNNAMED.match(name):
            continue
        unit = name_unit(name)
        if unit is None:
            raise BreakdownError(f"instance {name} ({row['cell']}) is in no known unit")
        fixed[name] = unit

    def endpoint(item):
        if isinstance(item, tuple):
            unit = port_unit(item[1])
            if unit is None:
                raise BreakdownError(f"port {item[1]} is in no known unit")
            return {unit: 1.0}
        if item in fixed:
            return {fixed[item]: 1.0}
        return None

    # endpoint shares through the netlist's own cells, depth first without recursion
    def spread(name, neighbours, memo):
        stack = [name]
        opened = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            cell, driven, read = instances[current]
            pending = []
            total = collections.Counter()
            for item in neighbours(driven, read):
                found = endpoint(item)
                if found is None:
                    if item in memo:
                        found = memo[item]
                    elif item in opened:
                        raise BreakdownError(f"a loop of unplaced cells through {item}")
                    else:
                        pending.append(item)
                        continue
                total.update(found)
            if pending and current not in opened:
                opened.add(current)
                stack.extend(pending)
                continue
            weight = sum(total.values())
            memo[current] = {unit: value / weight for unit, value in total.items()} if weight else {}
            stack.pop()
        return memo[name]

    forward = lambda driven, read: [s for item in driven for s in sinks[net(item)]]
    backward = lambda driven, read: [d for item in read for d in drivers[net(item)]]
    ahead, behind = {}, {}
    result = {}
    for row in rows:
        name = row["instance"]
        if name in fixed:
            result[name] = {fixed[name]: 1.0}
            continue
        if name not in instances:
            raise BreakdownError(f"instance {name} is not in the netlist")
        share = spread(name, forward, ahead) or spread(name, backward, behind)
        if not share:
            raise BreakdownError(f"instance {name} ({row['cell']}) is in no known unit")
        result[name] = share
    return result


def cell_class(row, unit):
    if MACRO.match(row["cell"]):
        return "macro"
    if unit == "clock tree" or CLOCK_GATE.search(row["cell"]):
        return "clock"
    if SEQUENTIAL.match(row["cell"]):
        return "sequential"
    return "combinational"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="the power run's instances.tsv")
    parser.add_argument("netlist", help="the layout's flat Verilog netlist")
    parser.add_argument("out", help="folder for the tables")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--report", help="the power run's report.json, for the totals")
    parser.add_argument("--activity", required=True, help="the power run's activity file")
    parser.add_argument("--limits", required=True, help="the limits that state the macros' fixed power")
    parser.add_argument("--clock-pin-pj", type=float, default=1.345, help="the views' energy per clock edge")
    parser.add_argument("--flops", help="the clock trace's flop table, for the registers by unit")
    parser.add_argument("--clock-only", help="the clock trace's clock-only instance power")
    args = parser.parse_args(argv)

    try:
        rows = read_instances(args.instances)
        outputs = read_directions(args.liberty)
        ports, instances, aliases = read_netlist(args.netlist, outputs)
        units = place_units(rows, ports, instances, aliases)
        if args.flops or args.clock_only:
            if not (args.flops and args.clock_only):
                raise BreakdownError("--flops and --clock-only go together")
            os.makedirs(args.out, exist_ok=True)
            registers_by_unit(args.flops, args.clock_only, f"{args.out}/registers.tsv")
    except (BreakdownError, InputError, OSError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    kinds = ["internal_w", "switching_w", "leakage_w", "total_w"]
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_class = collections.defaultdict(lambda: collections.Counter())
    macros = []
    cells = []
    for row in rows:
        share = units[row["instance"]]
        main_unit = max(share, key=share.get)
        kind = cell_class(row, main_unit)
        if kind == "macro":
            macros.append(row)
            continue
        cells.append(row)
        for kind_name in kinds:
            by_class[kind][kind_name] += row[kind_name]
            by_class["all"][kind_name] += row[kind_name]
            for unit, part in share.items():
                by_unit[unit][kind_name] += row[kind_name] * part
        for unit, part in share.items():
            by_unit[unit]["instances"] += part

    def mw(value):
        return f"{value * 1000:.4f}"

    with open(f"{args.out}/units.tsv", "w") as handle:
        handle.write("unit\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_of_cells\n")
        for unit in sorted(by_unit, key=lambda u: -by_unit[u]["total_w"]):
            values = by_unit[unit]
            handle.write(f"{unit}\t{values['instances']:.1f}\t" + "\t".join(mw(values[k]) for k in kinds)
                         + f"\t{values['total_w'] / by_class['all']['total_w']:.4f}\n")
    with open(f"{args.out}/classes.tsv", "w") as handle:
        handle.write("class\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for kind in ["clock", "sequential", "combinational", "all"]:
            handle.write(kind + "\t" + "\t".join(mw(by_class[kind][k]) for k in kinds) + "\n")
    try:
        fixed_mw = read_macro_limits(args.limits)
        pins = [f"{row['instance']}.{pin}" for row in macros for pin in MACRO_CLOCK_PINS.get(row["cell"], [])]
        rates = read_activity(args.activity, pins)
        for row in macros:
            if row["cell"] not in fixed_mw or row["cell"] not in MACRO_CLOCK_PINS:
                raise BreakdownError(f"macro {row['instance']}: no fixed power or clock pins for {row['cell']}")
    except (BreakdownError, OSError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    macro_total = collections.Counter()
    with open(f"{args.out}/macros.tsv", "w") as handle:
        handle.write("instance\tcell\tfixed_mw\tclock_pin_mw\tother_internal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for row in sorted(macros, key=lambda r: r["instance"]):
            clock = sum(rates[f"{row['instance']}.{pin}"] for pin in MACRO_CLOCK_PINS[row["cell"]]) * args.clock_pin_pj * 1e-12
            parts = {"fixed_mw": fixed_mw[row["cell"]] / 1000, "clock_pin_mw": clock,
                     "other_internal_mw": row["internal_w"] - clock, "switching_mw": row["switching_w"],
                     "leakage_mw": row["leakage_w"]}
            parts["total_mw"] = sum(parts.values())
            macro_total.update(parts)
            handle.write(f"{row['instance']}\t{row['cell']}\t" + "\t".join(mw(parts[k]) for k in parts) + "\n")
        handle.write("all\t-\t" + "\t".join(mw(macro_total[k]) for k in parts) + "\n")
    with open(f"{args.out}/top_instances.tsv", "w") as handle:
        handle.write("instance\tcell\tunit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for row in sorted(cells, key=lambda r: -r["total_w"])[:20]:
            share = units[row["instance"]]
            unit = ", ".join(f"{u} {v:.2f}" if v < 1 else u for u, v in sorted(share.items(), key=lambda x: -x[1]))
            handle.write(f"{row['instance']}\t{row['cell']}\t{unit}\t" + "\t".join(mw(row[k]) for k in kinds) + "\n")

    summary = {kind: by_class[kind]["total_w"] * 1000 for kind in ["clock", "sequential", "combinational", "all"]}
    summary["macro"] = macro_total["total_mw"] * 1000
    summary["internal"] = by_class["all"]["internal_w"] * 1000
    summary["switching"] = by_class["all"]["switching_w"] * 1000
    summary["leakage"] = by_class["all"]["leakage_w"] * 1000
    status = 0
    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        for kind, key in [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                          ("combinational", "combinational_power_mw"), ("leakage", "leakage_power_mw")]:
            if key not in figures:
                print(f"FAIL power breakdown: the report has no figure {key}")
                return 1
            summary[key] = figures[key]
        cells_report = figures["power_mw"] - figures["macro_power_mw"]
        summary["cells_in_report"] = cells_report
        if abs(summary["macro"] - figures["macro_power_mw"]) > 0.001 * figures["macro_power_mw"]:
            print(f"FAIL power breakdown: the macros sum to {summary['macro']:.4f} mW, the report's to {figures['macro_power_mw']:.4f}")
            status = 1
        if abs(summary["all"] - cells_report) > 0.001 * cells_report:
            print(f"FAIL power breakdown: the cells sum to {summary['all']:.4f} mW, the report's cells to {cells_report:.4f}")
            status = 1
    with open(f"{args.out}/summary.json", "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{'PASS' if status == 0 else 'FAIL'} power breakdown: {len(cells)} cells, {summary['all']:.3f} mW, "
          f"{len(macros)} macros; tables in {args.out}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
