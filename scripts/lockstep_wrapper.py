#!/usr/bin/env python3
"""Writes the lockstep wrapper: a module with the engine's name, ports and
parameters that runs two copies of the engine on the same inputs, drives its
outputs from the second copy (C0) and compares every output port of the two
with four-state inequality (!==) just before every rising edge of every clock.

usage: lockstep_wrapper.py --ports FILE [--same-ports FILE ...] --out FILE
                           [--module nse_engine] [--first b0_nse_engine]
                           [--second c0_nse_engine] [--names b0,c0]
                           [--second-netlist] --clock PORT ...
                           [--domain PORT=OUT,OUT ...] [--settle-ns NS]
                           [--skip OUT ...] [--tie IN[BIT]=VALUE ...]

--ports names the RTL file whose module gives the ports and parameters;
each --same-ports file (the other revision's RTL, or a netlist) must declare
the same ports with the same directions and widths, or the script fails.
--second-netlist instantiates the second copy without parameters (a
netlist has none) and stops the run if a parameter is set away from its
default. --skip leaves an output out of the comparison (a netlist's scan
outputs, which the RTL ties off); every skipped output is named in the
wrapper's final line. --tie drives one bit of an input to a constant in both
copies (a bit that only the second revision reads); each tied bit is named in
the final line too. --names gives the two copies' names in the messages.

Samples: in an always block at the rising edge of each clock, so that the
values read are those before the edge (the flops of both copies update later
in the time step). An output of one clock's domain (--domain) is compared at
the other clock's edges too, unless its own clock rose less than --settle-ns
before (or in the same time step): a netlist's flops switch a little after
their edge, the RTL's at it."""
import argparse
import re
import sys


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def module_text(path, name):
    with open(path, errors="replace") as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"lockstep_wrapper: FAIL no module {name} in {path}")
    return match.group(1)


def ports_of(path, name):
    """[(direction, range, name)] in the order of the module's header, and {parameter: default}"""
    body = module_text(path, name)
    parameters = {}
    header_parameters = re.match(r"\s*#\s*\((.*?)\)\s*\(", body, re.S)
    if header_parameters:
        for item in header_parameters.group(1).split(","):
            found = re.match(r"\s*(?:parameter\s+)?(?:integer\s+|int\s+)?([A-Za-z_]\w*)\s*=\s*(.+?)\s*$", item, re.S)
            if not found:
                sys.exit(f"lockstep_wrapper: FAIL cannot read the parameter '{item.strip()}' of {path}")
            parameters[found.group(1)] = found.group(2)
    declared = {}
    for found in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:signed\s+)?"
                             r"(\[[^\]]*\]\s*)?([A-Za-z_]\w*)((?:\s*,\s*(?!input|output|inout)[A-Za-z_]\w*(?=\s*[,;)]))*)",
                             body):
        direction, width = found.group(1), re.sub(r"\s+", "", found.group(2) or "")
        names = [found.group(3)] + re.findall(r"[A-Za-z_]\w*", found.group(4) or "")
        for port in names:
            if port in declared:
                sys.exit(f"lockstep_wrapper: FAIL port {port} of {path} is declared twice")
            declared[port] = (direction, width)
    # the header's order of names
    start = header_parameters.end() - 1 if header_parameters else body.index("(")
    depth = 0
    for index in range(start, len(body)):
        if body[index] == "(":
            depth += 1
        elif body[index] == ")":
            depth -= 1
            if depth == 0:
                header = body[start + 1:index]
                break
    else:
        sys.exit(f"lockstep_wrapper: FAIL the port list of {name} in {path} does not close")
    order = [found for found in re.findall(r"([A-Za-z_]\w*)\s*(?=,|$)", header.strip())]
    if set(order) != set(declared):
        missing = sorted(set(order) ^ set(declared))
        sys.exit(f"lockstep_wrapper: FAIL the header and the declarations of {name} in {path} differ in {missing}")
    return [(declared[port][0], declared[port][1], port) for port in order], parameters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("--same-ports", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", default="nse_engine")
    parser.add_argument("--first", default="b0_nse_engine")
    parser.add_argument("--second", default="c0_nse_engine")
    parser.add_argument("--second-netlist", action="store_true")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--domain", action="append", default=[])
    parser.add_argument("--settle-ns", type=float, default=0.0)
    parser.add_argument("--skip", action="append", default=[])
    parser.add_argument("--power-up-unknown", action="store_true")
    parser.add_argument("--tie", action="append", default=[])
    parser.add_argument("--names", default="b0,c0")
    args = parser.parse_args()
    first_name, _, second_name = args.names.partition(",")
    if not first_name or not second_name:
        sys.exit(f"lockstep_wrapper: FAIL --names needs two names, not '{args.names}'")

    ports, parameters = ports_of(args.ports, args.module)
    for other in args.same_ports:
        other_ports, _ = ports_of(other, args.module)
        if sorted(other_ports, key=lambda p: p[2]) != sorted(ports, key=lambda p: p[2]):
            ours = {p[2]: p[:2] for p in ports}
            theirs = {p[2]: p[:2] for p in other_ports}
            differ = sorted(n for n in set(ours) | set(theirs) if ours.get(n) != theirs.get(n))
            sys.exit(f"lockstep_wrapper: FAIL the ports of {other} differ from {args.ports} in {differ}")
    names = [port for _, _, port in ports]
    outputs = [(width, port) for direction, width, port in ports if direction == "output"]
    if any(direction == "inout" for direction, _, _ in ports):
        sys.exit("lockstep_wrapper: FAIL inout ports cannot be compared")
    for clock in args.clock:
        if clock not in names:
            sys.exit(f"lockstep_wrapper: FAIL clock {clock} is not a port")
    for skipped in args.skip:
        if skipped not in [port for _, port in outputs]:
            sys.exit(f"lockstep_wrapper: FAIL skipped output {skipped} is not an output")
    domain = {}
    for item in args.domain:
        clock, _, members = item.partition("=")
        if clock not in args.clock:
            sys.exit(f"lockstep_wrapper: FAIL domain clock {clock} is not a --clock")
        for port in members.split(","):
            if port not in [name for _, name in outputs]:
                sys.exit(f"lockstep_wrapper: FAIL domain member {port} is not an output")
            domain[port] = clock
    compared = [(width, port) for width, port in outputs if port not in args.skip]
    if args.settle_ns > 0:
        lacking = [port for _, port in compared if port not in domain]
        if lacking:
            sys.exit(f"lockstep_wrapper: FAIL outputs without a clock domain, needed for --settle-ns: {lacking}")
    if not compared:
        sys.exit("lockstep_wrapper: FAIL no output left to compare")
    inputs = {port: width for direction, width, port in ports if direction == "input"}
    ties = {}
    for item in args.tie:
        found = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]=([01])", item)
        if not found:
            sys.exit(f"lockstep_wrapper: FAIL cannot read the tie '{item}' (wanted PORT[BIT]=0 or 1)")
        port, bit, value = found.group(1), int(found.group(2)), found.group(3)
        if port not in inputs:
            sys.exit(f"lockstep_wrapper: FAIL tied port {port} is not an input")
        bounds = re.fullmatch(r"\[(\d+):(\d+)\]", inputs[port])
        if not bounds:
            sys.exit(f"lockstep_wrapper: FAIL tied port {port} has no numeric range ({inputs[port] or 'one bit'})")
        high, low = int(bounds.group(1)), int(bounds.group(2))
        if not low <= bit <= high or high < low:
            sys.exit(f"lockstep_wrapper: FAIL bit {bit} is outside {port}{inputs[port]}")
        ties.setdefault(port, {})[bit] = value

    lines = []
    emit = lines.append
    emit("`timescale 1ns/1ps")
    emit(f"// lockstep wrapper written by the lockstep wrapper script from {args.ports}:")
    emit(f"// {args.first} and {args.second} on the same inputs, the outputs from {args.second},")
    emit("// every compared output checked with !== just before each rising edge of each clock")
    header_parameters = ""
    if parameters:
        header_parameters = " #(\n" + ",\n".join(f"    parameter {name} = {value}" for name, value in parameters.items()) + "\n)"
    emit(f"module {args.module}{header_parameters} (")
    emit(",\n".join(f"    {direction:6} {width + ' ' if width else ''}{port}" for direction, width, port in ports))
    emit(");")
    emit("")
    for width, port in outputs:
        emit(f"    wire {width + ' ' if width else ''}first_{port}, second_{port};")
    emit("")
    for port, bits in ties.items():
        high, low = [int(number) for number in re.findall(r"\d+", inputs[port])]
        pieces = []

        def kept(top, bottom):
            if top > bottom:
                pieces.append(f"{port}[{top}:{bottom}]")
            elif top == bottom:
                pieces.append(f"{port}[{top}]")

        run_start = high
        for bit in range(high, low - 1, -1):
            if bit in bits:
                kept(run_start, bit + 1)
                pieces.append(f"1'b{bits[bit]}")
                run_start = bit - 1
        kept(run_start, low)
        named = ", ".join(f"{port}[{bit}]" for bit in sorted(bits, reverse=True))
        emit(f"    // {named} tied in both copies")
        emit(f"    wire {inputs[port]} tied_{port} = {{{', '.join(pieces)}}};")
        emit("")

    def instance(module, label, prefix, with_parameters):
        passing = ""
        if with_parameters and parameters:
            passing = " #(" + ", ".join(f".{name}({name})" for name in parameters) + ")"
        connections = []
        for direction, _, port in ports:
            signal = f"{prefix}_{port}" if direction == "output" else f"tied_{port}" if port in ties else port
            connections.append(f"        .{port}({signal})")
        emit(f"    {module}{passing} {label} (")
        emit(",\n".join(connections))
        emit("    );")
        emit("")

    instance(args.first, "u_first", "first", True)
    instance(args.second, "u_second", "second", not args.second_netlist)
    for width, port in outputs:
        emit(f"    assign {port} = second_{port};")
    emit("")
    if args.second_netlist and parameters:
        emit("    // the netlist was built with the parameters' defaults")
        emit("    initial begin")
        for name, value in parameters.items():
            emit(f"        if ({name} != {value}) begin")
            emit(f"            $display(\"LOCKSTEP FAIL parameter {name} is %0d, the netlist has {value}\", {name});")
            emit("            $error(\"lockstep: parameter away from the netlist's\");")
            emit("            $finish;")
            emit("        end")
        emit("    end")
        emit("")

    emit(f"    localparam realtime SETTLE_NS = {args.settle_ns};")
    emit("    integer report_limit = 10;")
    emit("    integer mismatches = 0;")
    emit("    integer skipped_samples = 0;")
    emit("    integer unknown_samples = 0;")
    emit("    integer power_up_samples = 0;")
    if args.power_up_unknown:
        for _, port in compared:
            emit(f"    reg known_{port} = 1'b0;")
    emit("    string first_mismatch = \"\";")
    for clock in args.clock:
        emit(f"    integer cycles_{clock} = 0;")
        emit(f"    realtime last_{clock} = -1.0;")
    emit("    initial if ($value$plusargs(\"lockstep_report=%d\", report_limit)) ;")
    emit("")
    emit("    task automatic mismatch(input string clock, input integer cycle, input string port, input string first,")
    emit("                            input string second);")
    emit("        mismatches = mismatches + 1;")
    emit("        if (mismatches == 1)")
    emit("            first_mismatch = $sformatf(\"%0.3f ns %s (%s cycle %0d)\", $realtime, port, clock, cycle);")
    emit("        if (mismatches <= report_limit) begin")
    emit(f"            $display(\"LOCKSTEP FAIL %0.3f ns %s {first_name}=%s {second_name}=%s (before %s rising edge %0d)\", "
         "$realtime, port, first,")
    emit("                     second, clock, cycle);")
    emit("            $error(\"lockstep mismatch\");")
    emit("        end")
    emit("    endtask")
    emit("")
    for clock in args.clock:
        emit(f"    always @(posedge {clock}) begin")
        emit(f"        cycles_{clock} = cycles_{clock} + 1;")
        for width, port in compared:
            own = domain.get(port, clock)
            test = f"first_{port} !== second_{port}"
            if args.power_up_unknown:
                emit(f"        if (!known_{port} && (^second_{port}) === 1'bx) power_up_samples = power_up_samples + 1;")
                emit(f"        else if ((^second_{port}) !== 1'bx) known_{port} = 1'b1;")
            report = (f"mismatch(\"{clock}\", cycles_{clock}, \"{port}\", $sformatf(\"%h\", first_{port}), "
                      f"$sformatf(\"%h\", second_{port}));")
            guard = f"known_{port} && " if args.power_up_unknown else ""
            if own == clock:
                emit(f"        if ({guard}{test}) {report}")
            else:
                emit(f"        if ({guard}last_{own} >= 0.0 && $realtime - last_{own} <= SETTLE_NS) skipped_samples = skipped_samples + 1;")
                emit(f"        else if ({guard}{test}) {report}")
            emit(f"        if ((^second_{port}) === 1'bx) unknown_samples = unknown_samples + 1;")
        emit(f"        last_{clock} = $realtime;")
        emit("    end")
        emit("")
    total = " + ".join(f"cycles_{clock}" for clock in args.clock)
    counts = ", ".join(f"{clock} %0d" for clock in args.clock)
    count_args = ", ".join(f"cycles_{clock}" for clock in args.clock)
    skipped = ",".join(args.skip) if args.skip else "none"
    tied = ""
    if ties:
        tied = "; inputs tied in both: " + ",".join(f"{port}[{bit}]={value}" for port, bits in ties.items()
                                                    for bit, value in sorted(bits.items(), reverse=True))
    second_label = second_name.upper()
    emit("    final begin")
    emit(f"        if (mismatches != 0)")
    emit(f"            $display(\"LOCKSTEP FAIL %0d mismatches in %0d cycles compared, the first at %s\", mismatches,")
    emit(f"                     {total}, first_mismatch);")
    for clock in args.clock:
        emit(f"        else if (cycles_{clock} == 0)")
        emit(f"            $display(\"LOCKSTEP FAIL no rising edge of {clock} was seen\");")
    if args.power_up_unknown:
        for _, port in compared:
            emit(f"        else if (!known_{port})")
            emit(f"            $display(\"LOCKSTEP FAIL {port} of the second engine never left the unknown state\");")
    emit("        else")
    emit(f"            $display(\"LOCKSTEP PASS %0d cycles compared ({counts}; %0d output samples with an unknown bit "
         f"in {second_label}; %0d cross-domain samples within the settle time left out; %0d power-up samples with "
         f"{second_label} unknown before its first known value left out; outputs not compared: {skipped}{tied})\",")
    emit(f"                     {total}, {count_args}, unknown_samples, skipped_samples, power_up_samples);")
    emit("    end")
    emit("")
    emit("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"lockstep_wrapper: {args.out}: {len(compared)} of {len(outputs)} outputs compared at the rising edges of "
          f"{', '.join(args.clock)}")


if __name__ == "__main__":
    main()
