#!/usr/bin/env python3
"""Runs the lockstep simulation for every run and seed, a few at a time, and
gives one verdict line per run and seed and a total.

usage: lockstep_runs.py --label L --logs DIR --command TEMPLATE --runs "R ..."
                        --seeds "S ..." [--jobs N] [--timeout S]
                        [--expect-fail LINE_START]

TEMPLATE is a shell command in which {run} and {seed} are replaced; its
output goes to DIR/L_RUN_SEED.log. A run passes when the command exits with
0 within the time-out, printed a line 'BENCH PASS' and a line 'LOCKSTEP PASS
<n> cycles compared', and printed no line with FAIL and no error line. With
--expect-fail the meaning turns: each run must end with a non-zero exit or a
FAIL line, and must have printed a line starting with LINE_START, which is
quoted in the verdict. The script exits with 1 unless every run met its
verdict."""
import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time

ERROR = re.compile(r"^%Error|^Error[: ]|\bFATAL\b", re.M)


def run_one(args, run, seed):
    log = os.path.join(args.logs, f"{args.label}_{run}_{seed}.log")
    command = args.command.replace("{run}", run).replace("{seed}", seed)
    start = time.time()
    with open(log, "w") as handle:
        handle.write(f"# {command}\n")
        handle.flush()
        # a session of its own, so that a time-out ends the simulator and not only the shell
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "time-out"
    return run, seed, log, status, time.time() - start


def verdict(args, log, status):
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()[1:]
    bench_pass = any(line.strip() == "BENCH PASS" for line in lines)
    lockstep_pass = [line for line in lines if re.match(r"LOCKSTEP PASS \d+ cycles compared", line)]
    fails = [line for line in lines if "FAIL" in line]
    errors = [line for line in lines if ERROR.search(line)]
    if args.expect_fail:
        wanted = [line for line in lines if line.startswith(args.expect_fail)]
        if status == "time-out":
            return False, f"time-out after {args.timeout} s, no verdict"
        if status == 0 and not fails:
            return False, "the run passed, the fault was not seen"
        if not wanted:
            return False, f"the run failed (exit {status}) without a line '{args.expect_fail}'"
        return True, f"failed as it must (exit {status}): {wanted[0].strip()}"
    if status == "time-out":
        return False, f"time-out after {args.timeout} s"
    if fails:
        return False, fails[0].strip()
    if errors:
        return False, errors[0].strip()
    if status != 0:
        return False, f"exit {status}"
    if not bench_pass:
        return False, "no line BENCH PASS"
    if not lockstep_pass:
        return False, "no line LOCKSTEP PASS"
    return True, lockstep_pass[-1].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--expect-fail")
    args = parser.parse_args()
    runs, seeds = args.runs.split(), args.seeds.split()
    if not runs or not seeds:
        sys.exit("lockstep_runs: FAIL no run or no seed given")
    os.makedirs(args.logs, exist_ok=True)
    start = time.time()
    jobs = [(run, seed) for seed in seeds for run in runs]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for run, seed, log, status, took in pool.map(lambda job: run_one(args, *job), jobs):
            results[(run, seed)] = (log, status, took)
    passed = 0
    for run, seed in jobs:
        log, status, took = results[(run, seed)]
        good, why = verdict(args, log, status)
        passed += good
        print(f"{'PASS' if good else 'FAIL'} lockstep {args.label} {run} seed {seed} ({took:.0f} s): {why}"
              + ("" if good else f" (log {log})"))
    wall = time.time() - start
    total = "PASS" if passed == len(jobs) else "FAIL"
    print(f"{total} lockstep {args.label}: {passed} of {len(jobs)} runs passed, {wall:.0f} s wall time "
          f"with {args.jobs} at a time")
    sys.exit(0 if passed == len(jobs) else 1)


if __name__ == "__main__":
    main()
