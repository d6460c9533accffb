#!/usr/bin/env python3
import re
import sys

table, source, target = sys.argv[1:4]

registers = []
for line in open(table):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 2:
        sys.exit(f"rename: unparsed line in {table}: {line}")
    registers.append(fields)
if not registers:
    sys.exit(f"rename: {table} names no register")

text = open(source).read()

# flip-flops found by the net on their D pin, which the change script names;
# only the instance name changes

for net, register in registers:
    # one instance statement: cell, name, pins up to the closing ');'
    pattern = re.compile(r"^(\s*\w+\s+)(\S+)(\s*\([^;]*?\.D\(" + re.escape(net) + r"\)[^;]*;)", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"rename: {len(found)} flip-flops have D on net {net}, expected one")
    old = found[0][1]
    new = "\\" + register + "$_DFF_P_ "
    if re.search(r"^\s*\w+\s+" + re.escape(new.strip()) + r"\s", text, re.M):
        sys.exit(f"rename: an instance named {new.strip()} is already in {source}")
    text = pattern.sub(lambda match: match.group(1) + new + match.group(3), text, count=1)
    print(f"rename: {old} -> {new.strip()} (D on {net})")

open(target, "w").write(text)
