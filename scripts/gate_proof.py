#!/usr/bin/env python3
"""Register-matched equivalence proof of two RTL trees, module by module.

Both trees are first rewritten by gate_enables.py (clock gates as load
enables). For each module M:

  1. Yosys reads one tree, makes every other module a black box, elaborates M
     (proc, memories to flops), ties the test enable scan_en to 0 and writes
     M as JSON; the same for the other tree.
  2. Every black-box instance of M is cut: its output bits become inputs of M
     named bb.<instance>.<port>, its input bits outputs of M of the same kind
     of name. The two sides then share each submodule's outputs (they are one
     free input) and each submodule's inputs are compared like outputs. A
     submodule is so assumed to be the same function on both sides; that is
     what its own proof in this run shows (or, for the radius controller,
     its output-level proof). The test-enable pin of a submodule is dropped
     after checking that it is tied to 0.
  3. equiv_make (wires and registers matched by name), equiv_simple -seq N,
     equiv_induct -seq N and equiv_status. The module is PASS only if every
     $equiv cell is proven; the log lists the unproven ones otherwise.

Exit status 0 only if every module that is to be proven is PASS; a module
named in --expect-unproven must instead leave unproven cells, and exactly
those of its list of registers (else FAIL). A time-out, a crash or an
unparsed result is a FAIL.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

TEST_ENABLE = "scan_en"


def run(cmd, log, timeout):
    with open(log, "w") as f:
        try:
            proc = subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timeout"
    return proc.returncode


def elaborate(yosys, module, sources, work, side, timeout):
    """M of one tree as JSON, submodules black boxes."""
    others = sorted({os.path.splitext(os.path.basename(s))[0] for s in sources} - {module})
    script = os.path.join(work, "%s_%s.ys" % (module, side))
    out = os.path.join(work, "%s_%s.json" % (module, side))
    lines = ["read_verilog -sv -formal %s" % " ".join(sources)]
    # the files are named after their module; black boxes for every other module
    lines.append("blackbox %s" % " ".join(others))
    lines += [
        "hierarchy -check -top %s" % module,
        "proc",
        "chformal -lower",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "check -assert",
        "write_json %s" % out,
    ]
    with open(script, "w") as f:
        f.write("\n".join(lines) + "\n")
    rc = run([yosys, "-q", "-l", script[:-3] + ".log", "-s", script], script[:-3] + ".stdout", timeout)
    if rc != 0:
        raise RuntimeError("elaboration of %s (%s) failed: %s, see %s" % (module, side, rc, script[:-3] + ".log"))
    return out


def cut_blackboxes(path, module, out_path):
    """M's JSON with its submodule instances cut into ports; returns the port names."""
    with open(path) as f:
        design = json.load(f)
    if module not in design["modules"]:
        raise RuntimeError("%s: no module %s" % (path, module))
    mod = design["modules"][module]
    # the test enable is tied low (functional mode): its bits become constant 0
    if TEST_ENABLE in mod["ports"]:
        if mod["ports"][TEST_ENABLE]["direction"] != "input":
            raise RuntimeError("%s: %s is not an input" % (path, TEST_ENABLE))
        tied = set(mod["ports"].pop(TEST_ENABLE)["bits"])
        for cell in mod["cells"].values():
            for port, bits in cell["connections"].items():
                cell["connections"][port] = ["0" if b in tied else b for b in bits]
        for net in mod["netnames"].values():
            net["bits"] = ["0" if b in tied else b for b in net["bits"]]
        for port in mod["ports"].values():
            if any(b in tied for b in port["bits"]):
                raise RuntimeError("%s: %s drives a port" % (path, TEST_ENABLE))
    next_bit = 2 + max([b for n in mod["netnames"].values() for b in n["bits"] if isinstance(b, int)] + [0])
    cut = []
    for name in list(mod["cells"]):
        cell = mod["cells"][name]
        if cell["type"].startswith("$"):
            continue
        dirs = cell.get("port_directions")
        if not dirs or set(dirs) != set(cell["connections"]) and not set(cell["connections"]) <= set(dirs):
            raise RuntimeError("%s: instance %s of %s has no port directions" % (path, name, cell["type"]))
        for port, bits in cell["connections"].items():
            pname = "bb.%s.%s" % (name, port)
            if port == TEST_ENABLE:
                if any(b != "0" for b in bits):
                    raise RuntimeError("%s: %s.%s is not tied to 0: %s" % (path, name, port, bits))
                continue
            direction = dirs[port]
            if direction == "output":
                if any(not isinstance(b, int) for b in bits):
                    raise RuntimeError("%s: output %s.%s drives a constant" % (path, name, port))
                mod["ports"][pname] = {"direction": "input", "bits": bits}
            elif direction == "input":
                new_bits = []
                for b in bits:
                    if isinstance(b, int):
                        new_bits.append(b)
                    else:
                        # a constant on a submodule input: a buffer of it, so that the port has a net
                        mod["cells"]["$gate_proof_const$%d" % next_bit] = {
                            "hide_name": 1, "type": "$pos",
                            "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
                            "attributes": {},
                            "port_directions": {"A": "input", "Y": "output"},
                            "connections": {"A": [b], "Y": [next_bit]}}
                        new_bits.append(next_bit)
                        next_bit += 1
                mod["ports"][pname] = {"direction": "output", "bits": new_bits}
            else:
                raise RuntimeError("%s: port %s.%s is %s" % (path, name, port, direction))
            mod["netnames"][pname] = {"hide_name": 0, "bits": mod["ports"][pname]["bits"], "attributes": {}}
            cut.append((pname, mod["ports"][pname]["direction"], len(bits)))
        del mod["cells"][name]
    design["modules"] = {module: mod}
    with open(out_path, "w") as f:
        json.dump(design, f)
    return cut


def port_list(path, module):
    with open(path) as f:
        mod = json.load(f)["modules"][module]
    return [(name, p["direction"], len(p["bits"])) for name, p in mod["ports"].items()]


def align_ports(path, module, other):
    """This side's ports made to match the other side's: an input that only the
    other side has is added as a free input driving nothing (the two inputs are
    then one), an output that only this side has is no longer a port (nothing on
    the other side could be compared with it). Returns notes."""
    with open(path) as f:
        design = json.load(f)
    mod = design["modules"][module]
    theirs = {name: (direction, width) for name, direction, width in other}
    next_bit = 2 + max([b for n in mod["netnames"].values() for b in n["bits"] if isinstance(b, int)] + [0])
    notes = []
    for name, (direction, width) in theirs.items():
        if name in mod["ports"]:
            mine = mod["ports"][name]
            if mine["direction"] != direction or len(mine["bits"]) != width:
                raise RuntimeError("port %s differs: %s %d against %s %d"
                                   % (name, mine["direction"], len(mine["bits"]), direction, width))
            continue
        if direction != "input":
            continue
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        mod["ports"][name] = {"direction": "input", "bits": bits}
        mod["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        notes.append("input %s added" % name)
    for name in list(mod["ports"]):
        if name not in theirs:
            if mod["ports"][name]["direction"] != "output":
                continue
            del mod["ports"][name]
            notes.append("output %s not compared" % name)
    with open(path, "w") as f:
        json.dump(design, f)
    return notes


STATUS_RE = re.compile(r"Found (\d+) \$equiv cells in \S+:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven\.")
UNPROVEN_RE = re.compile(r"Unproven \$equiv \S+: \\(\S+?)(?:_gold)? (?:\[(\d+)\] )?")


def with_invariant(sources, module, invariant, work, tail):
    """The sources with M's file replaced by a copy that holds the invariant's
    definition (a wire gate_proof_invariant) and the given tail before endmodule."""
    out = []
    for src in sources:
        if os.path.basename(src) != module + ".v":
            out.append(src)
            continue
        with open(src) as f:
            text = f.read()
        with open(invariant) as f:
            definition = f.read()
        at = text.rfind("endmodule")
        if at < 0 or "gate_proof_invariant" not in definition:
            raise RuntimeError("cannot insert the invariant %s into %s" % (invariant, src))
        copy = os.path.join(work, module + ".v")
        with open(copy, "w") as f:
            f.write(text[:at] + definition + tail + text[at:])
        out.append(copy)
    return out


INVARIANT_ASSUME = "\n  always @(*) assume (gate_proof_invariant);\n"
INVARIANT_ASSERT = """
  reg gate_proof_reset_seen = 1'b0;
  always @(posedge clk) if (rst) gate_proof_reset_seen <= 1'b1;
  always @(*) if (gate_proof_reset_seen) assert (gate_proof_invariant);
"""


def prove_invariant(args, module, work):
    """C0's invariant holds in every cycle after a reset: k-induction, submodules cut."""
    inv_work = os.path.join(work, "invariant")
    os.makedirs(inv_work, exist_ok=True)
    sources = with_invariant(args.gate_sources, module, args.invariants[module], inv_work, INVARIANT_ASSERT)
    path = elaborate(args.yosys, module, sources, inv_work, "c0", args.timeout)
    cut_blackboxes(path, module, os.path.join(inv_work, "c0_cut.json"))
    sby = os.path.join(inv_work, "invariant.sby")
    with open(sby, "w") as f:
        f.write("\n".join([
            "[options]", "mode prove", "depth %d" % args.invariant_depth, "",
            "[engines]", "smtbmc yices", "",
            "[script]", "read_json c0_cut.json", "prep -top %s" % module, "setundef -anyseq", "",
            "[files]", os.path.abspath(os.path.join(inv_work, "c0_cut.json")), ""]))
    rc = run([args.sby, "-f", sby], os.path.join(inv_work, "sby.log"), args.timeout)
    with open(os.path.join(inv_work, "sby.log")) as f:
        text = f.read()
    if rc == 0 and re.search(r"DONE \(PASS, rc=0\)", text):
        return True, "invariant proven by %d-induction" % args.invariant_depth
    return False, "invariant not proven (%s), see %s" % ("time-out" if rc == "timeout" else "exit %s" % rc,
                                                         os.path.join(inv_work, "sby.log"))


def prove(args, module):
    work = os.path.join(args.work, module)
    os.makedirs(work, exist_ok=True)
    start = time.time()
    result = {"module": module, "status": "FAIL", "detail": "", "unproven": []}
    try:
        gold = elaborate(args.yosys, module, args.gold_sources, work, "gold", args.timeout)
        gate_sources = args.gate_sources
        assumes = ""
        if module in args.invariants:
            gate_sources = with_invariant(gate_sources, module, args.invariants[module], work, INVARIANT_ASSUME)
            assumes = " -set-assumes"
        gate = elaborate(args.yosys, module, gate_sources, work, "gate", args.timeout)
        gold_cut = cut_blackboxes(gold, module, os.path.join(work, "gold_cut.json"))
        gate_cut = cut_blackboxes(gate, module, os.path.join(work, "gate_cut.json"))
        gold_json = os.path.join(work, "gold_cut.json")
        gate_json = os.path.join(work, "gate_cut.json")
        gold_ports = port_list(gold_json, module)
        gate_ports = port_list(gate_json, module)
        notes = ["B0: " + n for n in align_ports(gold_json, module, gate_ports)]
        notes += ["C0: " + n for n in align_ports(gate_json, module, gold_ports)]
        # what a submodule reads must be compared on both sides
        gold_outs = {p for p, d, _ in gold_cut if d == "output"}
        gate_outs = {p for p, d, _ in gate_cut if d == "output"}
        if gold_outs != gate_outs:
            raise RuntimeError("submodule inputs differ: only B0 %s, only C0 %s"
                               % (sorted(gold_outs - gate_outs), sorted(gate_outs - gold_outs)))
        script = os.path.join(work, "equiv.ys")
        with open(script, "w") as f:
            f.write("\n".join([
                "read_json %s" % os.path.join(work, "gold_cut.json"),
                "rename %s gold" % module,
                "design -stash gold",
                "read_json %s" % os.path.join(work, "gate_cut.json"),
                "rename %s gate" % module,
                "design -stash gate",
                "design -copy-from gold -as gold gold",
                "design -copy-from gate -as gate gate",
                "equiv_make gold gate equiv",
                "hierarchy -top equiv",
                "equiv_simple -seq %d%s" % (args.seq, assumes),
                "equiv_induct -seq %d%s" % (args.seq, assumes),
                "equiv_status",
            ]) + "\n")
        log = os.path.join(work, "equiv.log")
        rc = run([args.yosys, "-q", "-l", log, "-s", script], os.path.join(work, "equiv.stdout"), args.timeout)
        if rc == "timeout":
            raise RuntimeError("time-out after %d s" % args.timeout)
        if rc != 0:
            raise RuntimeError("the equivalence run failed (exit %s), see %s" % (rc, log))
        with open(log) as f:
            text = f.read()
        statuses = STATUS_RE.findall(text)
        if not statuses:
            raise RuntimeError("no equiv_status result in %s" % log)
        total, proven, unproven = (int(x) for x in statuses[-1])
        names = sorted({m.group(1) for m in UNPROVEN_RE.finditer(text.split("Executing EQUIV_STATUS")[-1])})
        if total == 0:
            raise RuntimeError("no $equiv cell: nothing was compared")
        result["unproven"] = names
        result["counts"] = (total, proven, unproven)
        expected = args.expect_unproven.get(module)
        if expected is None:
            if unproven == 0 and len(names) == 0:
                result["status"] = "PASS"
                result["detail"] = "%d of %d equivalence points proven" % (proven, total)
            else:
                result["detail"] = "%d of %d unproven: %s" % (unproven, total, " ".join(names))
        else:
            if unproven > 0 and set(names) == set(expected):
                result["status"] = "EXPECTED"
                result["detail"] = ("%d of %d unproven, exactly the expected ones: %s"
                                    % (unproven, total, " ".join(names)))
            else:
                result["detail"] = ("expected unproven exactly %s, got %s"
                                    % (" ".join(sorted(expected)), " ".join(names) or "none"))
        if notes:
            result["detail"] += "; ports: " + ", ".join(notes)
        if module in args.invariants:
            ok, text = prove_invariant(args, module, work)
            result["detail"] += "; with C0's invariant as assumption, " + text
            if not ok:
                result["status"] = "FAIL"
    except (RuntimeError, OSError, ValueError, KeyError) as err:
        result["detail"] = str(err)
    result["seconds"] = time.time() - start
    return result


def main(argv):
    parser = argparse.ArgumentParser(description="register-matched proof of two gate-free RTL trees")
    parser.add_argument("--gold", required=True, help="folder of B0's rewritten sources")
    parser.add_argument("--gate", required=True, help="folder of C0's rewritten sources")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modules", nargs="+", required=True)
    parser.add_argument("--expect-unproven", action="append", default=[],
                        metavar="MODULE=NET,NET", help="a module whose register-matched proof is expected to leave exactly these nets unproven")
    parser.add_argument("--invariant", action="append", default=[], metavar="MODULE=FILE",
                        help="an invariant of C0's module (a wire gate_proof_invariant), assumed in the proof and proven after reset")
    parser.add_argument("--invariant-depth", type=int, default=2)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sby", default="sby")
    parser.add_argument("--seq", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--summary", help="file for the result lines")
    args = parser.parse_args(argv)

    expect = {}
    for item in args.expect_unproven:
        module, _, regs = item.partition("=")
        expect[module] = [r for r in regs.split(",") if r]
    args.expect_unproven = expect
    args.invariants = {}
    for item in args.invariant:
        module, _, path = item.partition("=")
        if not os.path.exists(path):
            print("gate_proof.py: error: no invariant file %s" % path, file=sys.stderr)
            return 1
        args.invariants[module] = path

    args.gold_sources = sorted(os.path.join(args.gold, f) for f in os.listdir(args.gold) if f.endswith(".v"))
    args.gate_sources = sorted(os.path.join(args.gate, f) for f in os.listdir(args.gate) if f.endswith(".v"))
    for module in args.modules:
        for folder in (args.gold, args.gate):
            if not os.path.exists(os.path.join(folder, module + ".v")):
                print("gate_proof.py: error: no %s.v in %s" % (module, folder), file=sys.stderr)
                return 1
    os.makedirs(args.work, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda m: prove(args, m), args.modules))

    lines = []
    failed = 0
    for r in results:
        status = r["status"]
        if status == "FAIL":
            failed += 1
        lines.append("%-8s %-18s %6.1f s  %s" % (status, r["module"], r["seconds"], r["detail"]))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as f:
            f.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
