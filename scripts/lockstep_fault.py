#!/usr/bin/env python3
"""Plants a fault for the lockstep check's self-test: the enable of one clock
gate, delayed by one cycle of the gate's own clock through a register put on
it, in a copied RTL file (edited in place).

usage: lockstep_fault.py FILE ENABLE

ENABLE is the text connected to the gate's enable pin, as it stands in FILE
(a wire name or an expression). The gate is an instance of the project's
clock gate module (pins clk, enable) or of the kit's clock gate cell (pins
CLK, ENA). The script fails when FILE holds no such gate with that enable,
or more than one, or when the gate's clock cannot be read."""
import re
import sys

GATES = (("nse_clock_gate", "clk", "enable"), ("ICGx1_ASAP7_75t_R", "CLK", "ENA"))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, enable = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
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
    with open(path, "w") as handle:
        handle.write(text)
    print(f"lockstep_fault: {path}: the enable '{enable}' of gate {instance.group(1)} delayed by one cycle of {clock}")


if __name__ == "__main__":
    main()
