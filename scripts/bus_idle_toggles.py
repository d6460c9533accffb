#!/usr/bin/env python3
"""Toggle rates of wide buses on the cycles where their qualifier says no slot
or grant uses them, over the workload's measured window.

  bus_idle_toggles.py monitor BUSES OUT.sv
  bus_idle_toggles.py count BUSES --log LOG --vcd VCD --out OUT.tsv

Exits 1 without writing OUT on any input it cannot read in full."""
import argparse
import re
import sys

MONITOR_MODULE = "bus_idle_dump"
FIGURE = re.compile(r"^FIGURE (window_start_ns|window_end_ns) (\S+)\s*$")
PART = re.compile(r"^([\w.\[\]]+?)(?:\[(\d+)(?::(\d+))?\])?$")
TIME = re.compile(r"^#(\d+)$")
SCALAR = re.compile(r"^([01xzXZ])(\S+)$")
VECTOR = re.compile(r"^[bB]([01xzXZ]+) (\S+)$")
KEYWORDS = {"$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"}


class InputError(Exception):
    pass


class Bus:
    def __init__(self, name, parts, delay, terms, text):
        self.name = name
        self.parts = parts
        self.delay = delay
        self.terms = terms
        self.text = text

    def width(self):
        return sum(msb - lsb + 1 for _, msb, lsb in self.parts)


def split_reference(text, scopes, where):
    match = PART.match(text)
    if not match:
        raise InputError(f"{where}: cannot read the signal '{text}'")
    path, msb, lsb = match.group(1), match.group(2), match.group(3)
    head, _, rest = path.partition(".")
    if head in scopes:
        path = scopes[head] + ("." + rest if rest else "")
    if msb is None:
        return path, None, None
    msb = int(msb)
    lsb = msb if lsb is None else int(lsb)
    if lsb > msb:
        raise InputError(f"{where}: range of '{text}' runs upwards")
    return path, msb, lsb


def read_buses(file_name):
    scopes = {}
    clock = None
    buses = []
    with open(file_name) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{file_name}:{number}"
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "clock" and len(words) == 2:
                clock = words[1]
            elif words[0] == "scope" and len(words) == 3:
                scopes[words[1]] = words[2]
            elif words[0] == "bus" and len(words) >= 5:
                keyword = [i for i, word in enumerate(words) if word in ("when", "after")]
                if len(keyword) != 1 or keyword[0] < 3 or keyword[0] == len(words) - 1:
                    raise InputError(f"{where}: a bus needs parts, then 'when' or 'after', then terms")
                split = keyword[0]
                parts = [split_reference(word, scopes, where) for word in words[2:split]]
                terms = []
                for word in words[split + 1:]:
                    invert = word.startswith("!")
                    path, msb, lsb = split_reference(word.lstrip("!"), scopes, where)
                    if msb is not None and msb != lsb:
                        raise InputError(f"{where}: the term '{word}' is not a single bit")
                    terms.append((path, msb if msb is not None else 0, invert, msb is None))
                text = " & ".join(("~" if word.startswith("!") else "") + word.lstrip("!")
                                  for word in words[split + 1:])
                if words[split] == "after":
                    text += " (previous cycle)"
                buses.append(Bus(words[1], parts, 1 if words[split] == "after" else 0, terms, text))
            else:
                raise InputError(f"{where}: cannot read the line")
    if clock is None:
        raise InputError(f"{file_name}: no clock line")
    if not buses:
        raise InputError(f"{file_name}: no bus")
    names = [bus.name for bus in buses]
    if len(set(names)) != len(names):
        raise InputError(f"{file_name}: a bus name is used twice")
    return clock, buses


def signal_paths(clock, buses):
    paths = [clock]
    for bus in buses:
        for path, _, _ in bus.parts:
            paths.append(path)
        for path, _, _, _ in bus.terms:
            paths.append(path)
    return list(dict.fromkeys(paths))


def write_monitor(buses_file, out):
    clock, buses = read_buses(buses_file)
    lines = [f"module {MONITOR_MODULE};", "", "  string vcd;", "", "  initial begin",
             '    if (!$value$plusargs("bus_idle_vcd=%s", vcd))',
             '      $fatal(1, "bus_idle_dump: no +bus_idle_vcd=FILE");',
             "    $dumpfile(vcd);"]
    lines += [f"    $dumpvars(0, {path});" for path in signal_paths(clock, buses)]
    lines += ["  end", "", "endmodule", ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def read_window(log):
    figures = {}
    verdict = False
    with open(log, errors="replace") as handle:
        for line in handle:
            match = FIGURE.match(line)
            if match:
                if match.group(1) in figures:
                    raise InputError(f"{log}: {match.group(1)} is given twice")
                try:
                    figures[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise InputError(f"{log}: cannot read {line.strip()!r}")
            if line.strip() == "BENCH PASS":
                verdict = True
            if line.startswith("BENCH FAIL"):
                raise InputError(f"{log}: the bench failed: {line.strip()}")
    for name in ("window_start_ns", "window_end_ns"):
        if name not in figures:
            raise InputError(f"{log}: no FIGURE {name}")
    if not verdict:
        raise InputError(f"{log}: no BENCH PASS line")
    start = round(figures["window_start_ns"] * 1000)
    end = round(figures["window_end_ns"] * 1000)
    if end <= start:
        raise InputError(f"{log}: the window ends at or before its start")
    return start, end


def four_state(text, width, where):
    if len(text) < width:
        pad = text[0] if text[0] in "xXzZ" else "0"
        text = pad * (width - len(text)) + text
    elif len(text) > width:
        raise InputError(f"{where}: value of {len(text)} bits for a signal of {width}")
    text = text.lower()
    if "x" not in text and "z" not in text:
        return int(text, 2), 0
    ones = int(text.replace("x", "0").replace("z", "1"), 2)
    unknown = int("".join("1" if bit in "xz" else "0" for bit in text), 2)
    return ones, unknown


def read_vcd(vcd, wanted, clock):
    """Returns the clock's rising-edge times and, for each edge, the values of
    the wanted signals just before it, with each signal's declared width."""
    identifiers = {}
    widths = {}
    scopes = []
    scale = None
    with open(vcd, errors="replace") as handle:
        header = []
        for number, line in enumerate(handle, 1):
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise InputError(f"{vcd}: no $enddefinitions")
        tokens = " ".join(header).split()
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "$scope":
                scopes.append(tokens[position + 2])
                position += 4
            elif token == "$upscope":
                scopes.pop()
                position += 2
            elif token == "$var":
                end = tokens.index("$end", position)
                width, code, name = int(tokens[position + 2]), tokens[position + 3], tokens[position + 4]
                path = ".".join(scopes + [name])
                if path in wanted:
                    identifiers.setdefault(code, []).append(path)
                    widths[path] = width
                position = end + 1
            elif token == "$timescale":
                end = tokens.index("$end", position)
                scale = "".join(tokens[position + 1:end])
                position = end + 1
            elif token.startswith("$"):
                position = tokens.index("$end", position) + 1
            else:
                raise InputError(f"{vcd}: cannot read the header at '{token}'")
        if scale != "1ps":
            raise InputError(f"{vcd}: timescale {scale}, expected 1ps")
        missing = [path for path in wanted if path not in widths]
        if missing:
            raise InputError(f"{vcd}: not in the dump: {', '.join(missing)}")
        if widths[clock] != 1:
            raise InputError(f"{vcd}: the clock {clock} is {widths[clock]} bits wide")
        clock_codes = {code for code, paths in identifiers.items() if clock in paths}

        values = {path: (0, (1 << widths[path]) - 1) for path in wanted}
        edges = []
        samples = []
        block = []
        now = None

        def close_block():
            rising = any(code in clock_codes and value == (1, 0) for code, value in block)
            if rising and values[clock] == (0, 0):
                edges.append(now)
                samples.append(dict(values))
            for code, value in block:
                for path in identifiers[code]:
                    values[path] = value

        for number, line in enumerate(handle, number + 1):
            line = line.strip()
            if not line or line in KEYWORDS:
                continue
            match = TIME.match(line)
            if match:
                if now is not None:
                    close_block()
                time = int(match.group(1))
                if now is not None and time < now:
                    raise InputError(f"{vcd}:{number}: time runs backwards")
                now = time
                block = []
                continue
            match = VECTOR.match(line) or SCALAR.match(line)
            if match:
                code = match.group(2)
                if code in identifiers:
                    width = widths[identifiers[code][0]]
                    block.append((code, four_state(match.group(1), width, f"{vcd}:{number}")))
                continue
            if line.startswith(("r", "R", "$comment")):
                if line.startswith("$comment") and not line.endswith("$end"):
                    raise InputError(f"{vcd}:{number}: multi-line comment")
                continue
            raise InputError(f"{vcd}:{number}: cannot read '{line[:60]}'")
        if now is not None:
            close_block()
    return edges, samples, widths


def count(buses_file, log, vcd, out):
    clock, buses = read_buses(buses_file)
    start, end = read_window(log)
    wanted = signal_paths(clock, buses)
    edges, samples, widths = read_vcd(vcd, wanted, clock)

    for bus in buses:
        resolved = []
        for path, msb, lsb in bus.parts:
            if msb is None:
                msb, lsb = widths[path] - 1, 0
            if msb >= widths[path]:
                raise InputError(f"{bus.name}: {path}[{msb}] lies outside its {widths[path]} bits")
            resolved.append((path, msb, lsb))
        bus.parts = resolved
        for path, bit, _, whole in bus.terms:
            if (whole and widths[path] != 1) or bit >= widths[path]:
                raise InputError(f"{bus.name}: the term {path} is not one bit of the dump")

    # cycle k runs from edge k to edge k + 1, and its value is the one sampled at edge k + 1
    cycles = [k for k in range(2, len(edges) - 1) if edges[k] >= start and edges[k + 1] <= end]
    if not cycles:
        raise InputError(f"no clock cycle of {clock} lies inside the window {start} ps to {end} ps")
    if edges[-1] < end:
        raise InputError(f"the dump ends at {edges[-1]} ps, before the window's end at {end} ps")

    rows = []
    for bus in buses:
        width = bus.width()
        used = idle = used_flips = idle_flips = idle_toggled = unknown = 0
        for k in cycles:
            now, before = samples[k + 1], samples[k]
            qualifier = samples[k + 1 - bus.delay]
            active = True
            for path, bit, invert, _ in bus.terms:
                ones, unknown_bits = qualifier[path]
                if (unknown_bits >> bit) & 1:
                    raise InputError(f"{bus.name}: qualifier {path} is unknown at {edges[k + 1 - bus.delay]} ps")
                active = active and (((ones >> bit) & 1) ^ invert) == 1
            flips = 0
            has_unknown = False
            for path, msb, lsb in bus.parts:
                mask = (1 << (msb - lsb + 1)) - 1
                ones_now, unknown_now = (now[path][0] >> lsb) & mask, (now[path][1] >> lsb) & mask
                ones_before, unknown_before = (before[path][0] >> lsb) & mask, (before[path][1] >> lsb) & mask
                flips += bin((ones_now ^ ones_before) | (unknown_now ^ unknown_before)).count("1")
                has_unknown = has_unknown or unknown_now != 0
            unknown += has_unknown
            if active:
                used += 1
                used_flips += flips
            else:
                idle += 1
                idle_flips += flips
                idle_toggled += flips > 0
        rows.append((bus.name, width, bus.text, len(cycles), used, idle,
                     rate(idle_flips, width * idle), rate(used_flips, width * used),
                     rate(idle_toggled, idle), unknown))

    period = (edges[cycles[-1] + 1] - edges[cycles[0]]) / len(cycles)
    header = ("bus", "width", "qualifier", "window_cycles", "used_cycles", "idle_cycles",
              "idle_toggle_rate", "used_toggle_rate", "idle_cycles_with_toggle", "cycles_with_unknown")
    with open(out, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"bus_idle_toggles: {len(rows)} buses, {len(cycles)} cycles from {edges[cycles[0]]} ps "
          f"to {edges[cycles[-1] + 1]} ps, mean period {period:.1f} ps, written to {out}")


def rate(numerator, denominator):
    return "n/a" if denominator == 0 else f"{numerator / denominator:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor")
    monitor.add_argument("buses")
    monitor.add_argument("out")
    counting = commands.add_parser("count")
    counting.add_argument("buses")
    counting.add_argument("--log", required=True)
    counting.add_argument("--vcd", required=True)
    counting.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "monitor":
            write_monitor(arguments.buses, arguments.out)
        else:
            count(arguments.buses, arguments.log, arguments.vcd, arguments.out)
    except (InputError, OSError) as error:
        print(f"bus_idle_toggles: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
