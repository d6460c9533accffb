#!/usr/bin/env python3
"""Writes the excerpt of a sign-off log that the project commits under runs/excerpts/.

Usage: excerpt.py LOG OUT --title "TEXT" [--root DIR]...

LOG is the log of a `make signoff` or `signoff run` session, the project's own
checks included. The excerpt keeps the sign-off command's header lines (the
ones that end in `logs in FOLDER`), the per-check lines and their indented
`note:` lines, the verdict lines (SIGNOFF ...) and the summary lines of the
project's own checks (PASS ... / FAIL ...), in their order. It leaves out the
lock check's lines, which name the lock folder on the build machine, and every
other line of the log.

Every absolute path under a root is rewritten relative to the checkout, also
where it follows `../` prefixes (`../../var/cache/x/build/b0/tree/rtl/a.v`
becomes `build/b0/tree/rtl/a.v`). The roots are always the checkout (the
folder above scripts/) and the real folder that its build/ link points to;
each --root DIR adds one: a DIR whose last part is `build` is a build folder
and maps to `build`, any other DIR is a checkout and maps to the checkout's
root, its build/ link's real folder to `build`.

Exits 1 without writing OUT when the log has no verdict line, no `logs in`
line, or when a kept line still holds an absolute path under /var/, /tmp/,
/work/ or /home/ after the rewriting."""
import argparse
import os
import re
import sys

STATUS = r"(?:PASS|FAIL|N/A|OPEN|SKIP)"
CHECK = re.compile(r"^" + STATUS + r"  +(\S+)")
NOTE = re.compile(r"^\s+note:")
VERDICT = re.compile(r"^SIGNOFF ")
HEADER = re.compile(r"^signoff \S+: .*; logs in \S")
OWN = re.compile(r"^(?:PASS|FAIL) \S")
# a folder named lock, such as the locked limits' folder that the lock check names
LOCK_FOLDER = re.compile(r"(?<![\w.-])(?:[\w.-]*/)+lock(?:/|(?![\w.-]))")
LEFTOVER = re.compile(r"(?<![\w-])/(?:var|tmp|work|home)/")

KEPT = ("kept: the sign-off command's header lines with their log folder, the per-check lines "
        "and their notes, the verdict lines and the summary lines of the project's own checks, in their order")
LEFT_OUT = ("left out: the lock check's line, which names the lock folder on the build machine; "
            "the log folders are given relative to the checkout")


def checkout():
    return os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def roots(extra):
    """Returns (absolute folder, replacement) pairs, longest folder first.
    The replacement is '' for a checkout's root and 'build' for a build folder."""
    pairs = {}

    def add(folder, to):
        folder = os.path.normpath(folder)
        if folder != "/":
            pairs.setdefault(folder, to)
            pairs.setdefault(os.path.realpath(folder), to)

    for top in [checkout()] + [os.path.abspath(d) for d in extra]:
        if os.path.basename(os.path.normpath(top)) == "build" and top != checkout():
            add(top, "build")
            continue
        add(os.path.join(top, "build"), "build")
        add(top, "")
    return sorted(pairs.items(), key=lambda p: -len(p[0]))


def rewriter(pairs):
    """Returns a function that rewrites the paths of one line."""
    compiled = []
    for folder, to in pairs:
        pattern = re.compile(r"(?<![\w.-])(?:(?:\.\./)*\.\.)?" + re.escape(folder) + r"(/[^\s:,;'\")\]]*)?(?![\w.-])")
        compiled.append((pattern, to))

    def rewrite(line):
        for pattern, to in compiled:
            def repl(m, to=to):
                rest = m.group(1) or ""
                if to:
                    return to + rest
                return rest.lstrip("/") or "."
            line = pattern.sub(repl, line)
        return line
    return rewrite


def is_lock(line):
    check = CHECK.match(line)
    return bool(check and check.group(1) == "lock") or bool(LOCK_FOLDER.search(line))


def select(lines):
    """Returns the kept lines and the number of lock-check lines left out."""
    kept, dropped, owner = [], 0, None
    for line in lines:
        if NOTE.match(line):
            if owner == "kept":
                kept.append(line)
            elif owner == "lock":
                dropped += 1
            continue
        owner = None
        if not (CHECK.match(line) or VERDICT.match(line) or HEADER.match(line) or OWN.match(line)):
            continue
        if is_lock(line):
            dropped += 1
            owner = "lock" if CHECK.match(line) else None
            continue
        kept.append(line)
        owner = "kept" if CHECK.match(line) else None
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("out")
    parser.add_argument("--title", required=True)
    parser.add_argument("--root", action="append", default=[], metavar="DIR")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            lines = [l.rstrip("\r\n") for l in handle]
    except OSError as error:
        sys.exit(f"excerpt: FAIL cannot read the log: {error}")

    kept, dropped = select(lines)
    problems = []
    if not any(VERDICT.match(l) for l in kept):
        problems.append("the log has no verdict line (SIGNOFF ...)")
    if not any(HEADER.match(l) for l in kept):
        problems.append("the log has no sign-off header line with 'logs in'")

    rewrite = rewriter(roots(args.root))
    title = rewrite(" ".join(args.title.split()))
    body = [rewrite(l) for l in kept]
    header = ["# " + title,
              f"# written by scripts/excerpt.py from a log of {len(lines)} lines; {len(body)} kept",
              "# " + KEPT,
              "# " + LEFT_OUT + f" ({dropped} lock-check lines left out)"]
    for number, line in enumerate(header + body, 1):
        if LEFTOVER.search(line):
            problems.append(f"line {number} of the excerpt still holds a build-machine path: {line.strip()}")
    if problems:
        for problem in problems:
            print("excerpt: FAIL " + problem, file=sys.stderr)
        sys.exit(1)

    tmp = args.out + ".tmp"
    with open(tmp, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    os.replace(tmp, args.out)
    print(f"excerpt: wrote {args.out}: {len(body)} lines kept, {dropped} lock-check lines left out")


if __name__ == "__main__":
    main()
