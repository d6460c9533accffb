#!/usr/bin/env python3
import sys

# the two survivors, and one fault for each check that the check must reject
CHANGES = {
    "26": ("""        if (stack_full) begin
          overflow <= 1'b1;
        end else begin""",
           """        if (stack_full) begin
          overflow <= 1'b1;
          top0[9] <= 1'b0;
        end else begin"""),
    "26_open": ("""        end else begin
          top0 <= child_group;
          top1 <= top_advanced;""",
                """        end else begin
          top0 <= {child_group[13:10], 1'b0, child_group[8:0]};
          top1 <= top_advanced;"""),
    "29": ("wire        top_last = (top_left == 4'd1);",
           "wire        top_last = ({top_left[3:1], 1'b1} == 4'd1);"),
    "29_bit1": ("wire        top_last = (top_left == 4'd1);",
                "wire        top_last = ({top_left[3:2], 1'b1, top_left[0]} == 4'd1);"),
    "gate_refill": ("particle_inside | refill_valid | radius_write", "particle_inside | radius_write"),
}

name, source, target = sys.argv[1:4]
text = open(source).read()
old, new = CHANGES[name]

if text.count(old) != 1:
    sys.exit(f"mutant {name}: expected one match in {source}, found {text.count(old)}")
text = text.replace(old, new)

header = "module nse_lane_context ("
if text.count(header) != 1:
    sys.exit(f"mutant {name}: module header not found in {source}")
text = text.replace(header, "module nse_lane_context_mutant (")

open(target, "w").write(text)
