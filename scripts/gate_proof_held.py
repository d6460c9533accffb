#!/usr/bin/env python3
"""Output-level proof of B0 against C0 for registers that C0 holds while B0
reloads them, on a module with the registers' consumers flattened into it.

The other submodules are cut into ports as in gate_proof.py, the test enable
is tied low and every register is made an output. The generated miter starts
both sides from one power-up state with a reset in the first cycle and asserts
in every cycle that the outputs, the cut submodules' inputs and the registers
are equal, a register given with --read-when only while B0's condition holds
(a net high, or a net at one of the listed values). SymbiYosys proves it by
k-induction. A cover run must then reach, for each such register, a cycle
outside its condition in which the two sides differ, which is why the
register-matched proof cannot close for it. With --bmc only the outputs and
cut inputs are checked, and a counterexample must be found (planted faults).
A time-out, a crash, an unmatched register or an unparsed result fails.
"""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_proof  # noqa: E402

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def elaborate(args, tree, side, work):
    sources = sorted(os.path.join(tree, f) for f in os.listdir(tree) if f.endswith(".v"))
    kept = {args.top} | set(args.keep)
    modules = {os.path.splitext(os.path.basename(s))[0] for s in sources}
    missing = kept - modules
    if missing:
        raise RuntimeError("%s: no file for %s" % (tree, " ".join(sorted(missing))))
    script = os.path.join(work, "%s.ys" % side)
    out = os.path.join(work, "%s.json" % side)
    with open(script, "w") as f:
        f.write("\n".join([
            "read_verilog -sv -formal %s" % " ".join(sources),
            "blackbox %s" % " ".join(sorted(modules - kept)),
            "hierarchy -check -top %s" % args.top,
            "proc",
            "flatten",
            "chformal -lower",
            "memory -nomap",
            "memory_map",
            "opt_clean",
            "check -assert",
            "write_json %s" % out,
        ]) + "\n")
    rc = gate_proof.run([args.yosys, "-q", "-l", script[:-3] + ".log", "-s", script],
                        script[:-3] + ".stdout", args.timeout)
    if rc != 0:
        raise RuntimeError("elaboration of %s (%s) failed: %s, see %s" % (args.top, side, rc, script[:-3] + ".log"))
    return out


def expose_registers(path, module, clock, conditions):
    """Every register of the module and every condition net made an output
    port; returns {register name: (width, every name of it)}. A register is
    named by the public net that is exactly its flop's output, the one of
    fewest hierarchy levels and then the shortest."""
    with open(path) as f:
        design = json.load(f)
    mod = design["modules"][module]
    for name, cell in mod["cells"].items():
        if cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2") or \
                cell["type"].startswith("$_"):
            raise RuntimeError("%s: cell %s of type %s cannot be compared" % (path, name, cell["type"]))
    by_bits = {}
    for name, net in mod["netnames"].items():
        if not net.get("hide_name"):
            by_bits.setdefault(tuple(net["bits"]), []).append(name)
    clocks = set()
    registers = {}
    for name, cell in mod["cells"].items():
        if cell["type"] not in FLOPS:
            continue
        clocks.add(tuple(cell["connections"]["CLK"]))
        bits = tuple(cell["connections"]["Q"])
        names = sorted(by_bits.get(bits, []), key=lambda n: (n.count("."), len(n), n))
        if not names:
            raise RuntimeError("%s: register %s has no net of its own name" % (path, name))
        registers[names[0]] = (bits, names)
    # every flop steps once a cycle in the model, so one clock only
    if clock not in mod["ports"] or clocks != {tuple(mod["ports"][clock]["bits"])}:
        raise RuntimeError("%s: not every register is clocked by %s" % (path, clock))
    for name in list(registers) + conditions:
        if name in registers:
            bits = registers[name][0]
        elif name in mod["netnames"]:
            bits = tuple(mod["netnames"][name]["bits"])
        else:
            raise RuntimeError("%s: no net %s" % (path, name))
        port = "gate_proof." + name
        mod["ports"][port] = {"direction": "output", "bits": list(bits)}
        mod["netnames"][port] = {"hide_name": 0, "bits": list(bits), "attributes": {}}
    with open(path, "w") as f:
        json.dump(design, f)
    return {name: (len(bits), names) for name, (bits, names) in registers.items()}


def rename(path, module, new):
    with open(path) as f:
        design = json.load(f)
    design["modules"] = {new: design["modules"][module]}
    with open(path, "w") as f:
        json.dump(design, f)


def identifier(name, taken):
    base = re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_") or "net"
    ident = base
    n = 1
    while ident in taken:
        n += 1
        ident = "%s_%d" % (base, n)
    taken.add(ident)
    return ident


def write_miter(path, ports, registers, read_when, reset, label, outputs_only):
    taken = {"clk", "first", "u_b0", "u_c0"}
    local = {name: identifier(name, taken) for name, _, _ in ports}
    inputs = [(n, w) for n, d, w in ports if d == "input"]
    outputs = [(n, w) for n, d, w in ports if d == "output"]
    lines = ["// generated by scripts/gate_proof_held.py for %s; do not edit" % label, "",
             "module gate_proof_held_miter ("]
    lines.append(",\n".join("  input %s%s" % ("[%d:0] " % (w - 1) if w > 1 else "", local[n]) for n, w in inputs))
    lines += [");", ""]
    for side in ("b", "c"):
        for n, w in outputs:
            lines.append("  wire %s%s_%s;" % ("[%d:0] " % (w - 1) if w > 1 else "", side, local[n]))
    lines.append("")
    for side, module in (("b", "gate_proof_held_b0"), ("c", "gate_proof_held_c0")):
        conns = ["    .\\%s (%s)" % (n, local[n]) for n, _ in inputs]
        conns += ["    .\\%s (%s_%s)" % (n, side, local[n]) for n, _ in outputs]
        lines += ["  %s u_%s0 (" % (module, side), ",\n".join(conns), "  );", ""]
    lines += ["  reg first = 1'b1;", "", "  always @(posedge %s)" % local[reset[0]], "    first <= 1'b0;", ""]
    lines += ["  always @(*) begin", "    if (first) begin", "      assume (%s);" % local[reset[1]]]
    for name in sorted(registers):
        n = local["gate_proof." + name]
        lines.append("      assume (b_%s == c_%s);" % (n, n))
    lines.append("    end")
    for n, _ in outputs:
        if n.startswith("gate_proof."):
            continue
        lines.append("    assert (b_%s == c_%s);" % (local[n], local[n]))
    read = {}
    for name, (net, values) in read_when.items():
        if values:
            read[name] = " || ".join("b_%s == %d" % (local["gate_proof." + net], v) for v in values)
        else:
            read[name] = "b_%s" % local["gate_proof." + net]
    for name in sorted(registers) if not outputs_only else []:
        n = local["gate_proof." + name]
        if name in read:
            lines.append("    if (%s)" % read[name])
        lines.append("    %sassert (b_%s == c_%s);" % ("  " if name in read else "", n, n))
    for name in sorted(read) if not outputs_only else []:
        n = local["gate_proof." + name]
        lines.append("    cover (!(%s) && b_%s != c_%s);" % (read[name], n, n))
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as f:
        f.write("\n".join(lines))
    # what each assertion compares, by line
    names = {v: k for k, v in local.items()}
    checks = {}
    for number, line in enumerate("\n".join(lines).split("\n"), 1):
        match = re.match(r"\s*assert \(b_(\w+) == ", line)
        if match:
            checks[number] = names[match.group(1)].replace("gate_proof.", "")
    return checks


def end_session(leader):
    """Kill every process of the session that sby leads. sby starts each
    engine in a process group of its own, so killing sby's group would leave
    the solvers running."""
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as f:
                fields = f.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[3]) == leader:
            try:
                os.kill(int(entry), signal.SIGKILL)
            except OSError:
                pass


def run_sby(args, work, name, mode, depth, files):
    sby = os.path.join(work, name + ".sby")
    with open(sby, "w") as f:
        f.write("\n".join([
            "[options]", "mode %s" % mode, "depth %d" % depth, "",
            "[engines]", "smtbmc yices", "",
            "[script]",
            "read_json b0.json", "read_json c0.json", "read_verilog -formal miter.sv",
            "prep -top gate_proof_held_miter", "flatten", "opt -fast", "setundef -anyseq", "",
            "[files]"] + [os.path.abspath(p) for p in files] + [""]))
    log = os.path.join(work, name + ".log")
    with open(log, "w") as f:
        proc = subprocess.Popen([args.sby, "-f", sby], stdout=f, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            rc = proc.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            end_session(proc.pid)
            proc.wait()
            rc = "timeout"
    with open(log) as f:
        text = f.read()
    return rc, text, log


def outcome(rc, text):
    """sby's verdict: PASS, FAIL (a counterexample), UNKNOWN (induction failed), ERROR or time-out."""
    if rc == "timeout":
        return "time-out"
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if not done:
        return "no result (exit %s)" % rc
    return "%s (exit %s)" % (done[-1][0], rc)


def main(argv):
    parser = argparse.ArgumentParser(description="output-level miter of a module with submodules flattened in")
    parser.add_argument("--gold", required=True, help="folder of B0's rewritten sources")
    parser.add_argument("--gate", required=True, help="folder of C0's rewritten sources")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--keep", nargs="*", default=[], help="submodules flattened into the top")
    parser.add_argument("--read-when", action="append", default=[], metavar="REGISTER=NET[:VALUE,...]",
                        help="a register compared only while B0's net is high (or has one of the values)")
    parser.add_argument("--clock", required=True, help="the top's clock port")
    parser.add_argument("--reset", required=True, help="the reset net, assumed high in the first cycle")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--cover-depth", type=int, default=12)
    parser.add_argument("--bmc", type=int, metavar="DEPTH", help="a bounded check that must fail instead")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sby", default="sby")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args(argv)

    read_when = {}
    for item in args.read_when:
        register, _, condition = item.partition("=")
        net, _, values = condition.partition(":")
        if not net:
            parser.error("--read-when %s: no net" % item)
        try:
            read_when[register] = (net, [int(v) for v in values.split(",")] if values else [])
        except ValueError:
            parser.error("--read-when %s: values must be integers" % item)

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    label = "%s with %s" % (args.top, " ".join(args.keep) or "no submodule")
    try:
        sides = {}
        for side, tree in (("b0", args.gold), ("c0", args.gate)):
            path = elaborate(args, tree, side, args.work)
            cut_path = os.path.join(args.work, side + "_cut.json")
            gate_proof.cut_blackboxes(path, args.top, cut_path)
            sides[side] = cut_path
        notes = gate_proof.align_ports(sides["b0"], args.top, gate_proof.port_list(sides["c0"], args.top))
        notes += gate_proof.align_ports(sides["c0"], args.top, gate_proof.port_list(sides["b0"], args.top))
        if notes:
            raise RuntimeError("the two sides' ports differ: %s" % ", ".join(notes))
        conditions = sorted({net for net, _ in read_when.values()})
        registers = {}
        for side, path in sides.items():
            registers[side] = expose_registers(path, args.top, args.clock, conditions)
        if {n: w for n, (w, _) in registers["b0"].items()} != {n: w for n, (w, _) in registers["c0"].items()}:
            only_b = sorted(set(registers["b0"]) - set(registers["c0"]))
            only_c = sorted(set(registers["c0"]) - set(registers["b0"]))
            raise RuntimeError("registers differ: only B0 %s, only C0 %s, widths %s" % (
                only_b, only_c, sorted(n for n in registers["b0"]
                                       if n in registers["c0"] and registers["b0"][n][0] != registers["c0"][n][0])))
        canonical = {alias: name for name, (_, aliases) in registers["b0"].items() for alias in aliases}
        unknown = sorted(set(read_when) - set(canonical))
        if unknown:
            raise RuntimeError("no register %s" % " ".join(unknown))
        given = {canonical[name]: name for name in read_when}
        if len(given) != len(read_when):
            raise RuntimeError("two names of one register in --read-when")
        read_when = {canonical[name]: condition for name, condition in read_when.items()}
        for side, path in sides.items():
            final = os.path.join(args.work, side + ".json")
            rename(path, args.top, "gate_proof_held_" + side)
            os.replace(path, final)
        ports = gate_proof.port_list(os.path.join(args.work, "b0.json"), "gate_proof_held_b0")
        names = {n for n, _, _ in ports}
        for net in (args.clock, args.reset):
            if net not in names:
                raise RuntimeError("no input %s" % net)
        miter = os.path.join(args.work, "miter.sv")
        checks = write_miter(miter, ports, registers["b0"], read_when, (args.clock, args.reset), label, bool(args.bmc))
        files = [os.path.join(args.work, "b0.json"), os.path.join(args.work, "c0.json"), miter]
        compared = len([p for p in ports if p[1] == "output" and not p[0].startswith("gate_proof.")])

        if args.bmc:
            rc, text, log = run_sby(args, args.work, "bmc", "bmc", args.bmc, files)
            failed = re.search(r"Assert failed in \S+: miter\.sv:(\d+)", text)
            if rc == 2 and "DONE (FAIL, rc=2)" in text and failed:
                where = re.findall(r"Checking assertions in step (\d+)", text)
                print("CAUGHT   %s: %s differs at step %s, see %s"
                      % (label, checks.get(int(failed.group(1)), "line %s" % failed.group(1)),
                         where[-1] if where else "?", log))
                return 0
            print("FAIL     %s: no counterexample in %d steps: %s, see %s"
                  % (label, args.bmc, outcome(rc, text), log))
            return 1

        rc, text, log = run_sby(args, args.work, "prove", "prove", args.depth, files)
        if not (rc == 0 and "DONE (PASS, rc=0)" in text and "Temporal induction successful" in text):
            print("FAIL     %s %6.1f s  not proven: %s, see %s"
                  % (label, time.time() - start, outcome(rc, text), log))
            return 1
        rc, text, clog = run_sby(args, args.work, "cover", "cover", args.cover_depth, files)
        reached = len(set(re.findall(r"[Rr]eached cover statement .*?\((\S+)\)", text)))
        if not (rc == 0 and "DONE (PASS, rc=0)" in text and reached == len(read_when)):
            print("FAIL     %s %6.1f s  proven, but %d of %d differences of the held registers reached: %s, see %s"
                  % (label, time.time() - start, reached, len(read_when), outcome(rc, text), clog))
            return 1
        print("PASS     %s %6.1f s  %d outputs and cut inputs and %d registers equal in every cycle, %s equal "
              "whenever read: %d-induction (unbounded); each of these differs while unread (cover, %d steps)"
              % (label, time.time() - start, compared, len(registers["b0"]) - len(read_when),
                 ", ".join(sorted(given[n] for n in read_when)), args.depth, args.cover_depth))
        return 0
    except (RuntimeError, OSError, ValueError, KeyError) as err:
        print("FAIL     %s %6.1f s  %s" % (label, time.time() - start, err))
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
