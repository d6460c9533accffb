#!/usr/bin/env python3
import re
import sys

# the choice before service in turn: the lowest requesting context first
CHOICES = {
    "nse_radius": ("wire [7:0] pick = request_turn & (~request_turn + 8'd1);",
                   "wire [7:0] pick = request & (~request + 8'd1);"),
    "nse_lane": ("wire [7:0] summary_pick = summary_turn & (~summary_turn + 8'd1);",
                 "wire [7:0] summary_pick = summary_request & (~summary_request + 8'd1);"),
}

name, source, target = sys.argv[1:4]
text = open(source).read()
old, new = CHOICES[name]

if text.count(old) != 1:
    sys.exit(f"{name}: expected one match of the choice in {source}, found {text.count(old)}")
text = text.replace(old, new)

header = re.compile(rf"^module {name}\b", re.MULTILINE)
text, count = header.subn(f"module {name}_lowest", text)
if count != 1:
    sys.exit(f"{name}: expected one module header in {source}, found {count}")

open(target, "w").write(text)
