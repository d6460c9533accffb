#!/usr/bin/env python3
"""Writes a copy of a design's Verilog in which every module that the design
defines carries a prefix, so that two revisions of one engine can be
elaborated side by side in the lockstep simulation.

usage: lockstep_rename.py --prefix P --top MODULE --out DIR
                          [--library FILE ...] SOURCE ...

Each SOURCE is written to DIR under its own name with P in front. Module
definitions and instantiations of the modules that the SOURCES define are
renamed; modules of the LIBRARY files (kit cells, memory macros, their
primitives) keep their names. The copy is then checked, and the script fails
when
  - a module is defined twice, or a design module has a library module's name,
  - a module of the copy is defined without the prefix,
  - a design module's old name is still instantiated,
  - an instantiated module is neither a renamed design module nor a library
    module (a module is missing),
  - the prefixed top module is not among the definitions.
Instantiations are found on a token stream without comments:
TYPE [#(...)] NAME [range] ( where TYPE and NAME are not keywords."""
import argparse
import os
import re
import sys

KEYWORDS = set("""
always always_comb always_ff always_latch and assign assert automatic begin buf bufif0 bufif1 case casex
casez cmos deassign default defparam disable edge else end endcase endfunction endgenerate endmodule
endprimitive endspecify endtable endtask event final for force forever fork function generate genvar
highz0 highz1 if ifnone initial inout input int integer join join_any join_none large localparam logic
macromodule medium module nand negedge nmos nor not notif0 notif1 or output parameter pmos posedge
primitive pull0 pull1 pulldown pullup rcmos real realtime reg release repeat return rnmos rpmos rtran
rtranif0 rtranif1 scalared signed small specify specparam strong0 strong1 supply0 supply1 table task
time tran tranif0 tranif1 tri tri0 tri1 triand trior trireg unsigned vectored wait wand weak0 weak1
while wire wor xnor xor bit byte shortint longint string void typedef enum struct packed union
unique priority static const var
""".split())

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<escaped>\\\S+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_][A-Za-z0-9_]*)
  | (?P<system>\$[A-Za-z0-9_$]+)
  | (?P<number>[0-9][0-9_]*(?:\.[0-9_]+)?(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)


def tokens(text):
    """(kind, text, start) of every token but spaces and comments"""
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(), match.start()


def definitions(toks):
    """names after module, macromodule and primitive"""
    names = []
    for index, (kind, text, _) in enumerate(toks):
        if kind == "ident" and text in ("module", "macromodule", "primitive") and index + 1 < len(toks):
            names.append(toks[index + 1][1])
    return names


def skip_balanced(toks, index):
    """index behind the parenthesis that closes the one at index"""
    depth = 0
    while index < len(toks):
        text = toks[index][1]
        if text == "(":
            depth += 1
        elif text == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return index


def instantiations(toks):
    """(type, position) of every instantiation"""
    found = []
    index = 0
    count = len(toks)
    while index < count:
        kind, text, start = toks[index]
        if kind != "ident" or text in KEYWORDS:
            index += 1
            continue
        # a declaration such as 'wire [3:0] x' or an expression never puts an identifier before
        # the type; only the statement's start or a keyword can
        previous = toks[index - 1][1] if index else ";"
        if previous == "." or previous == "::":
            index += 1
            continue
        j = index + 1
        if j < count and toks[j][1] == "#":
            j += 1
            if j < count and toks[j][1] == "(":
                j = skip_balanced(toks, j)
            elif j < count:
                j += 1
        if j < count and toks[j][0] in ("ident", "escaped") and toks[j][1] not in KEYWORDS:
            k = j + 1
            while k < count and toks[k][1] == "[":
                while k < count and toks[k][1] != "]":
                    k += 1
                k += 1
            if k < count and toks[k][1] == "(":
                found.append((text, start))
                index = k
                continue
        index += 1
    return found


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    prefix = args.prefix
    errors = []

    library = {}
    for path in args.library:
        with open(path, errors="replace") as handle:
            for name in definitions(list(tokens(handle.read()))):
                library.setdefault(name, path)

    texts = {}
    design = {}
    for path in args.sources:
        with open(path, errors="replace") as handle:
            texts[path] = handle.read()
        for name in definitions(list(tokens(texts[path]))):
            if name in design:
                errors.append(f"module {name} is defined in {design[name]} and in {path}")
            if name in library:
                errors.append(f"module {name} of {path} has the name of a library module ({library[name]})")
            if name.startswith(prefix):
                errors.append(f"module {name} of {path} carries the prefix already")
            design[name] = path
    if args.top not in design:
        errors.append(f"the top module {args.top} is not defined in the sources")
    if errors:
        for error in errors:
            print(f"lockstep_rename: FAIL {error}", file=sys.stderr)
        sys.exit(1)

    # rename the definitions and the instantiation types, from the end so that positions hold
    os.makedirs(args.out, exist_ok=True)
    written = []
    for path, text in texts.items():
        toks = list(tokens(text))
        edits = []
        for index, (kind, word, start) in enumerate(toks):
            if kind == "ident" and word in ("module", "macromodule") and index + 1 < len(toks):
                name, position = toks[index + 1][1], toks[index + 1][2]
                edits.append((position, name))
        edits += [(position, name) for name, position in instantiations(toks) if name in design]
        pieces = []
        last = len(text)
        for position, name in sorted(set(edits), reverse=True):
            pieces.append(text[position + len(name):last])
            pieces.append(prefix + name)
            last = position
        pieces.append(text[:last])
        out_path = os.path.join(args.out, prefix + os.path.basename(path))
        if out_path in written:
            errors.append(f"two sources are named {os.path.basename(path)}")
        with open(out_path, "w") as handle:
            handle.write("".join(reversed(pieces)))
        written.append(out_path)

    # check the copy as it stands in the files
    defined = {}
    for out_path in written:
        with open(out_path) as handle:
            text = handle.read()
        toks = list(tokens(text))
        for name in definitions(toks):
            defined[name] = out_path
            if not name.startswith(prefix):
                errors.append(f"{out_path}: module {name} is left without the prefix {prefix}")
        for name, position in instantiations(toks):
            if name.startswith(prefix) and name[len(prefix):] in design:
                continue
            if name in library:
                continue
            where = f"{out_path}:{line_of(text, position)}"
            if name in design:
                errors.append(f"{where}: module {name} is instantiated under its old name")
            else:
                errors.append(f"{where}: module {name} is missing (neither a renamed module nor a library module)")
    expected = {prefix + name for name in design}
    for name in sorted(expected - set(defined)):
        errors.append(f"module {name} is missing from the copy")
    if prefix + args.top not in defined:
        errors.append(f"the top module {prefix + args.top} is missing from the copy")
    if errors:
        for error in errors[:50]:
            print(f"lockstep_rename: FAIL {error}", file=sys.stderr)
        if len(errors) > 50:
            print(f"lockstep_rename: FAIL and {len(errors) - 50} more", file=sys.stderr)
        sys.exit(1)
    print(f"lockstep_rename: {len(design)} modules renamed to {prefix}*, {len(written)} files in {args.out}, "
          f"{len(library)} library modules kept")


if __name__ == "__main__":
    main()
