#!/usr/bin/env python3
"""Plants a fault for the lockstep check's self-test in a copied RTL file
(edited in place). Two kinds are known:

  lockstep_fault.py FILE ENABLE
      the enable of one clock gate, delayed by one cycle of the gate's own
      clock through a register put on it
  lockstep_fault.py --stuck-high CYCLE --clock CLOCK FILE SIGNAL
      a one-bit signal forced to 1 for exactly one cycle of CLOCK, the
      CYCLE-th rising edge from the start of the simulation

ENABLE is the text connected to the gate's enable pin, as it stands in FILE
(a wire name or an expression). The gate is an instance of the project's
clock gate module (pins clk, enable) or of the kit's clock gate cell (pins
CLK, ENA). The script fails when FILE holds no such gate with that enable,
or more than one, or when the gate's clock cannot be read.

SIGNAL is the left side of a continuous assignment in FILE, declared without
a range, and CLOCK a name that FILE uses. The script fails when FILE holds no
such assignment or more than one, or the signal is wider than one bit, or the
clock is not named in FILE."""
import argparse
import re
import sys

GATES = (("nse_clock_gate", "clk", "enable"), ("ICGx1_ASAP7_75t_R", "CLK", "ENA"))


def plant_late_enable(path, text, enable):
    wanted = re.sub(r"\s+", "", enable)
    found = []
    for module, clock_pin, enable_pin in GATES:
        for instance in re.finditer(r"\b" + module + r"\b\s*(?:#\s*\([^;]*?\)\s*)?([A-Za-z_]\w*)\s*\((.*?)\)\s*;",
                                    text, re.S):
            body = instance.group(2)
            pin = re.search(r"\." + enable_pin + r"\s*\(", body)
            if not pin:
                continue
            # the connection runs to the parenthesis that closes the pin's
            depth, index = 1, pin.end()
            while index < len(body) and depth:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            connection = body[pin.end():index - 1]
            if re.sub(r"\s+", "", connection) != wanted:
                continue
            clock = re.search(r"\." + clock_pin + r"\s*\(\s*([^()]+?)\s*\)", body)
            if not clock:
                sys.exit(f"lockstep_fault: FAIL the gate {instance.group(1)} in {path} has no readable {clock_pin} pin")
            found.append((instance, instance.start(2) + pin.end(), instance.start(2) + index - 1, clock.group(1)))
    if not found:
        sys.exit(f"lockstep_fault: FAIL no clock gate in {path} has the enable '{enable}'")
    if len(found) > 1:
        names = ", ".join(match.group(1) for match, _, _, _ in found)
        sys.exit(f"lockstep_fault: FAIL {len(found)} clock gates in {path} have the enable '{enable}': {names}")
    instance, start, end, clock = found[0]
    delayed = "lockstep_fault_delayed_enable"
    if delayed in text:
        sys.exit(f"lockstep_fault: FAIL {path} holds a planted fault already")
    register = (f"// planted fault: the gate's enable one cycle late\n"
                f"  reg {delayed};\n"
                f"  always @(posedge {clock}) {delayed} <= ({enable});\n\n  ")
    text = text[:start] + delayed + text[end:]
    text = text[:instance.start()] + register + text[instance.start():]
    print(f"lockstep_fault: {path}: the enable '{enable}' of gate {instance.group(1)} delayed by one cycle of {clock}")
    return text


def plant_stuck_high(path, text, signal, clock, cycle):
    stuck = "lockstep_fault_stuck"
    if stuck in text:
        sys.exit(f"lockstep_fault: FAIL {path} holds a planted fault already")
    if cycle < 1:
        sys.exit(f"lockstep_fault: FAIL the cycle must be 1 or more, not {cycle}")
    code = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group()), text, flags=re.S)
    if not re.search(r"\b" + re.escape(clock) + r"\b", code):
        sys.exit(f"lockstep_fault: FAIL the clock {clock} is not named in {path}")
    found = list(re.finditer(r"\bassign\s+" + re.escape(signal) + r"\s*=\s*([^;]+?)\s*;", code, re.S))
    if not found:
        sys.exit(f"lockstep_fault: FAIL no assignment in {path} drives {signal}")
    if len(found) > 1:
        sys.exit(f"lockstep_fault: FAIL {len(found)} assignments in {path} drive {signal}")
    declared = re.search(r"\b(?:input|output|wire|reg|logic)\s+(?:wire\s+|reg\s+|logic\s+)?(?:signed\s+)?"
                         r"(\[[^\]]*\])?\s*(?:[A-Za-z_]\w*\s*,\s*)*" + re.escape(signal) + r"\b", code)
    if declared and declared.group(1):
        sys.exit(f"lockstep_fault: FAIL {signal} in {path} is declared {declared.group(1)}, not one bit")
    width = max(1, cycle.bit_length()) + 1
    assignment = found[0]
    expression = text[assignment.start(1):assignment.end(1)]
    indent = text[text.rfind("\n", 0, assignment.start()) + 1:assignment.start()]
    counter = (f"// planted fault: {signal} forced to 1 at rising edge {cycle} of {clock}\n"
               f"{indent}reg [{width - 1}:0] {stuck}_edges = {width}'d0;\n"
               f"{indent}always @(posedge {clock}) if ({stuck}_edges <= {width}'d{cycle}) "
               f"{stuck}_edges <= {stuck}_edges + {width}'d1;\n"
               f"{indent}wire {stuck} = {stuck}_edges == {width}'d{cycle};\n\n{indent}")
    text = text[:assignment.start(1)] + f"({expression}) | {stuck}" + text[assignment.end(1):]
    text = text[:assignment.start()] + counter + text[assignment.start():]
    print(f"lockstep_fault: {path}: {signal} forced to 1 for one cycle of {clock}, from its rising edge {cycle}")
    return text


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--stuck-high", type=int, metavar="CYCLE")
    parser.add_argument("--clock")
    parser.add_argument("file")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.file) as handle:
        text = handle.read()
    if args.stuck_high is None:
        text = plant_late_enable(args.file, text, args.target)
    else:
        if not args.clock:
            sys.exit("lockstep_fault: FAIL --stuck-high needs --clock")
        text = plant_stuck_high(args.file, text, args.target, args.clock, args.stuck_high)
    with open(args.file, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
