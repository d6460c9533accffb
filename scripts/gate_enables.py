#!/usr/bin/env python3
"""Rewrite a copy of the RTL so that every clock gate becomes a load enable.

For each instance of nse_clock_gate, the connections of .clk, .enable,
.test_enable and .gated_clk are read, every block

    always @(posedge <gated_clk>) <statement>

of the same file becomes

    always @(posedge <clk>) if ((<enable>) | (<test_enable>)) <statement>

and the instance and the gated clock's own declaration are removed. In
functional mode (test enable low) the latch-based gate passes the clock edge
exactly in the cycles in which the enable, sampled at that edge, is high, so
the rewrite has the same function at every rising edge of <clk>.

The script fails (exit 1, with a message) when a gated clock net is used
anywhere else (another event control, a port connection, an expression), when
two gates of one file drive nets of the same name, when a gate connection is
missing or unparsed, or when any nse_clock_gate instance is left afterwards.

    gate_enables.py --out DIR FILE.v ...

writes each rewritten file under DIR with its own base name; the gate's own
module file (nse_clock_gate.v) is not copied, so that a gate that was missed
cannot elaborate either. --report prints one line per gate rewritten.
"""

import argparse
import os
import re
import sys

GATE_MODULE = "nse_clock_gate"
GATE_PORTS = ("clk", "enable", "test_enable", "gated_clk")


class RewriteError(Exception):
    pass


def blank_comments(text):
    """The text with comments and string contents replaced by spaces (newlines kept),
    so that offsets in it are offsets in the original."""
    out = list(text)
    i = 0
    n = len(text)
    while i < n:
        if text.startswith("//", i):
            j = text.find("\n", i)
            j = n if j < 0 else j
            for k in range(i, j):
                out[k] = " "
            i = j
        elif text.startswith("/*", i):
            j = text.find("*/", i + 2)
            if j < 0:
                raise RewriteError("unterminated block comment at offset %d" % i)
            j += 2
            for k in range(i, j):
                if out[k] != "\n":
                    out[k] = " "
            i = j
        elif text[i] == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            for k in range(i + 1, min(j, n)):
                if out[k] != "\n":
                    out[k] = " "
            i = j + 1
        else:
            i += 1
    return "".join(out)


def matching_paren(code, start):
    """Offset of the ')' that closes the '(' at start."""
    depth = 0
    for i in range(start, len(code)):
        if code[i] == "(":
            depth += 1
        elif code[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    raise RewriteError("unbalanced parentheses from offset %d" % start)


def line_of(code, offset):
    return code.count("\n", 0, offset) + 1


INSTANCE_RE = re.compile(r"(?<![\w$])" + GATE_MODULE + r"\s+(#\s*\()?")


def find_gates(code, path):
    """Each gate instance: (start, end, name, {port: expression})."""
    gates = []
    for m in INSTANCE_RE.finditer(code):
        before = code[max(0, m.start() - 40):m.start()]
        if re.search(r"\bmodule\s+$", before):
            continue
        where = "%s:%d" % (path, line_of(code, m.start()))
        pos = m.end()
        if m.group(1):
            pos = matching_paren(code, pos - 1) + 1
        im = re.compile(r"\s*([A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(").match(code, pos)
        if not im:
            raise RewriteError("%s: cannot parse the %s instance" % (where, GATE_MODULE))
        if im.group(2):
            raise RewriteError("%s: an array of %s instances is not supported" % (where, GATE_MODULE))
        name = im.group(1)
        open_at = im.end() - 1
        close_at = matching_paren(code, open_at)
        semi = re.compile(r"\s*;").match(code, close_at + 1)
        if not semi:
            raise RewriteError("%s: no ';' after the %s instance %s" % (where, GATE_MODULE, name))
        body = code[open_at + 1:close_at]
        ports = {}
        i = 0
        while i < len(body):
            if body[i].isspace() or body[i] == ",":
                i += 1
                continue
            pm = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(").match(body, i)
            if not pm:
                raise RewriteError("%s: instance %s: only named connections are supported (at '%s')"
                                   % (where, name, body[i:i + 30].strip()))
            close = matching_paren(body, pm.end() - 1)
            port = pm.group(1)
            if port in ports:
                raise RewriteError("%s: instance %s connects .%s twice" % (where, name, port))
            ports[port] = " ".join(body[pm.end():close].split())
            i = close + 1
        for port in GATE_PORTS:
            if not ports.get(port):
                raise RewriteError("%s: instance %s has no connection on .%s" % (where, name, port))
        extra = sorted(set(ports) - set(GATE_PORTS))
        if extra:
            raise RewriteError("%s: instance %s has unknown ports %s" % (where, name, ", ".join(extra)))
        if not re.fullmatch(r"[A-Za-z_][\w$]*", ports["gated_clk"]):
            raise RewriteError("%s: instance %s: gated clock '%s' is not a plain net name"
                               % (where, name, ports["gated_clk"]))
        gates.append((m.start(), semi.end(), name, ports))
    return gates


def rewrite_text(text, path):
    """The rewritten text and a list of (instance, gated clock, clk, enable, test enable, blocks)."""
    code = blank_comments(text)
    gates = find_gates(code, path)
    nets = {}
    for start, _end, name, ports in gates:
        net = ports["gated_clk"]
        if net in nets:
            raise RewriteError("%s:%d: gated clock %s is driven by two gate instances (%s and %s)"
                               % (path, line_of(code, start), net, nets[net][0], name))
        nets[net] = (name, ports)

    # edits: (start, end, replacement), applied from the end
    edits = []
    counts = {net: 0 for net in nets}
    for start, end, _name, _ports in gates:
        # the instance with its leading indentation and trailing newline
        s = start
        while s > 0 and code[s - 1] in " \t":
            s -= 1
        e = end
        if e < len(code) and code[e] == "\n":
            e += 1
        edits.append((s, e, ""))

    for net, (name, ports) in nets.items():
        event_re = re.compile(r"@\s*\(\s*posedge\s+" + re.escape(net) + r"\s*\)")
        for m in event_re.finditer(code):
            before = code[max(0, m.start() - 20):m.start()]
            if not re.search(r"\balways\s*$", before):
                raise RewriteError("%s:%d: event control on %s outside an always block"
                                   % (path, line_of(code, m.start()), net))
            replacement = "@(posedge %s) if ((%s) | (%s))" % (ports["clk"], ports["enable"], ports["test_enable"])
            edits.append((m.start(), m.end(), replacement))
            counts[net] += 1
        for m in re.finditer(r"(?m)^[ \t]*wire\s+" + re.escape(net) + r"\s*;[ \t]*\n", code):
            edits.append((m.start(), m.end(), ""))
        if counts[net] == 0:
            raise RewriteError("%s: gated clock %s of %s clocks no always block" % (path, net, name))

    edits.sort()
    for (s1, e1, _), (s2, _e2, _) in zip(edits, edits[1:]):
        if s2 < e1:
            raise RewriteError("%s:%d: overlapping rewrites" % (path, line_of(code, s2)))
    out = text
    out_code = code
    for s, e, rep in sorted(edits, reverse=True):
        out = out[:s] + rep + out[e:]
        out_code = out_code[:s] + rep + out_code[e:]

    # nothing may be left of a gated clock or a gate
    for net, (name, _ports) in nets.items():
        m = re.search(r"(?<![\w$])" + re.escape(net) + r"(?![\w$])", out_code)
        if m:
            raise RewriteError("%s: gated clock %s of %s is used where it cannot be rewritten: '%s'"
                               % (path, net, name, out_code[m.start():out_code.find("\n", m.start())].strip()))
    left = [g for g in INSTANCE_RE.finditer(out_code)
            if not re.search(r"\bmodule\s+$", out_code[max(0, g.start() - 40):g.start()])]
    if left:
        raise RewriteError("%s: %d %s instance(s) left after the rewrite" % (path, len(left), GATE_MODULE))

    report = [(name, net, ports["clk"], ports["enable"], ports["test_enable"], counts[net])
              for net, (name, ports) in nets.items()]
    return out, report


def main(argv):
    parser = argparse.ArgumentParser(description="clock gates of the RTL as load enables, for the equivalence proof")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--report", action="store_true", help="print one line per gate rewritten")
    parser.add_argument("sources", nargs="+", help="Verilog sources")
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    total = 0
    seen = set()
    try:
        for path in args.sources:
            base = os.path.basename(path)
            if base in seen:
                raise RewriteError("two sources named %s" % base)
            seen.add(base)
            with open(path) as f:
                text = f.read()
            if re.search(r"\bmodule\s+" + GATE_MODULE + r"\b", blank_comments(text)):
                continue
            out, report = rewrite_text(text, path)
            total += len(report)
            if args.report:
                for name, net, clk, enable, test_enable, blocks in report:
                    print("%s: %s: %s -> posedge %s if ((%s) | (%s)), %d always block(s)"
                          % (base, name, net, clk, enable, test_enable, blocks))
            with open(os.path.join(args.out, base), "w") as f:
                f.write(out)
    except (RewriteError, OSError) as err:
        print("gate_enables.py: error: %s" % err, file=sys.stderr)
        return 1
    print("gate_enables.py: %d clock gate(s) rewritten in %d file(s) into %s" % (total, len(seen), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
