#!/usr/bin/env python3
# ==============================================================================
# flag_mutants.py
# Mutants of the bad-pixel logic against the revision's benches
# ==============================================================================

import argparse
import concurrent.futures
import csv
import json
import os
import shlex
import signal
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TOTAL_BAR = 0.85
CONTROL_BAR = 0.70
KINDS = ("control", "data")


class MutantError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def load_mutants(path, only):
    with open(path, "rb") as handle:
        mutants = tomllib.load(handle).get("mutant", [])
    names = set()
    for mutant in mutants:
        for key in ("name", "kind", "file", "find", "replace"):
            if key not in mutant:
                raise MutantError("%s: a mutant has no %s" % (path, key))
        if mutant["kind"] not in KINDS:
            raise MutantError("%s: mutant %s has kind %s" % (path, mutant["name"], mutant["kind"]))
        if mutant["name"] in names:
            raise MutantError("%s: mutant %s is listed twice" % (path, mutant["name"]))
        if "proof" in mutant and "equivalent" not in mutant:
            raise MutantError("%s: mutant %s has a proof but no equivalent reason" % (path, mutant["name"]))
        names.add(mutant["name"])
    if only:
        unknown = set(only) - names
        if unknown:
            raise MutantError("no mutant named %s" % ", ".join(sorted(unknown)))
        mutants = [mutant for mutant in mutants if mutant["name"] in only]
    if not mutants:
        raise MutantError("%s lists no mutant" % path)
    return mutants


# The bench runs as sign-off makes them: each plusargs entry with the first
# clock's period added last. A case that a run names must exist.
def bench_runs(design):
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        for word in plusargs.split():
            key, _, value = word.partition("=")
            if key in ("+case", "+after"):
                case = ROOT / "tests" / "cases" / value
                if not (case / "info.hex").is_file():
                    raise MutantError("run '%s' names case %s, which is missing" % (plusargs, case))
        runs.append("%s +period_ns=%s" % (plusargs, period))
    if not runs:
        raise MutantError("the design file lists no bench run")
    return runs


# ------------------------------------------------------------------------------
# Copies and runs
# ------------------------------------------------------------------------------

def make_copy(directory, files, mutant):
    copied = []
    applied = mutant is None
    for name in files:
        text = (ROOT / name).read_text()
        if mutant is not None and name == mutant["file"]:
            count = text.count(mutant["find"])
            if count != 1:
                raise MutantError("mutant %s: its text occurs %d times in %s" % (mutant["name"], count, name))
            text = text.replace(mutant["find"], mutant["replace"])
            applied = True
        target = directory / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        copied.append(str(target))
    if not applied:
        raise MutantError("mutant %s: %s is not in the design's file list" % (mutant["name"], mutant["file"]))
    return copied


# One make call; a run that outlasts the time-out is a hang and fails.
def run_make(target, variables, log, timeout):
    command = ["make", "--no-print-directory", "-s", target]
    command += ["%s=%s" % (key, value) for key, value in variables.items()]
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return False, "hang: no end after %d s" % timeout
    if status == 0:
        return True, ""
    reason = "make exit %d" % status
    for line in Path(log).read_text().splitlines():
        if line.startswith("BENCH FAIL") or "No verdict line" in line:
            reason = line
            break
    return False, reason


# Directed tests by make target, with the variables that take the file list
# and the log folder
DIRECTED = {"bad-flag-test": ("BAD_FLAG_FILES", "BAD_FLAG_HOME"),
            "bad-status-test": ("BAD_STATUS_FILES", "BAD_STATUS_HOME")}


def judge(label, files, runs, directed, directory, timeout):
    joined = " ".join(files)
    steps = []
    for target in directed:
        files_variable, home_variable = DIRECTED[target]
        steps.append((target, target, {files_variable: joined, home_variable: str(directory / target)}))
    for number, plusargs in enumerate(runs):
        steps.append((plusargs.rsplit(" +period_ns=", 1)[0], "bench-run",
                      {"BENCH_FILES": joined, "BENCH_ARGS": plusargs,
                       "BENCH_LOG": str(directory / ("bench_%02d.log" % number))}))
    for number, (name, target, variables) in enumerate(steps):
        passed, reason = run_make(target, variables, directory / ("make_%02d.log" % number), timeout)
        if not passed:
            return {"name": label, "killed": True, "run": name, "reason": reason}
    return {"name": label, "killed": False, "run": "", "reason": ""}


# An equivalent reason sets a mutant aside only when its proof command ends
# with exit 0 and its pass line. The command gets the mutant's name and a
# folder. No proof, a failed one, a time-out or an error leaves a survivor.
def prove(mutant, directory, timeout):
    if "proof" not in mutant:
        return False, "no proof"
    command = shlex.split(mutant["proof"])
    if command and command[0].endswith(".py"):
        command = [sys.executable, str(ROOT / command[0])] + command[1:]
    command += [mutant["name"], "--out", str(directory / "proof"), "--timeout", str(timeout)]
    log = directory / "proof.log"
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout + 300)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return False, "proof timed out"
    lines = Path(log).read_text().splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("PROOF ")), "no verdict line")
    return status == 0 and verdict.startswith("PROOF PASSED"), verdict


def judge_mutant(mutant, design_files, runs, directed, out, timeout, proof_timeout):
    directory = out / mutant["name"]
    files = make_copy(directory, design_files, mutant)
    verdict = judge(mutant["name"], files, runs, directed, directory, timeout)
    verdict["kind"] = mutant["kind"]
    verdict["equivalent"] = mutant.get("equivalent", "")
    verdict["proved"] = False
    verdict["proof"] = ""
    if verdict["equivalent"]:
        verdict["proved"], verdict["proof"] = prove(mutant, directory, proof_timeout)
    return verdict


def verdict_word(verdict):
    if verdict["killed"]:
        return "killed"
    return "equivalent" if verdict["proved"] else "SURVIVED"


def verdict_note(verdict):
    if verdict["run"]:
        return verdict["run"]
    if verdict["equivalent"]:
        return verdict["proof"]
    return ""


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run the bad-pixel mutants against the revision's benches.")
    parser.add_argument("--mutants", type=Path, default=ROOT / "tests/mutants/bad_flag.toml")
    parser.add_argument("--design", type=Path, default=ROOT / "rtl/eco120b/design.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/flag_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run, past which it is a hang")
    parser.add_argument("--no-directed", action="store_true", help="the design file's bench runs alone")
    parser.add_argument("--directed", nargs="+", default=["bad-flag-test"], choices=sorted(DIRECTED),
                        help="the directed tests that run before the bench")
    parser.add_argument("--only", nargs="+", help="these mutants alone")
    parser.add_argument("--proof-timeout", type=int, default=600,
                        help="seconds an equivalence proof may take, past which it is undecided")
    arguments = parser.parse_args()

    try:
        mutants = load_mutants(arguments.mutants, arguments.only)
        design = json.loads(arguments.design.read_text())
        runs = bench_runs(design)
    except (MutantError, OSError, KeyError, ValueError) as error:
        print("MUTANTS FAILED: %s" % error)
        return 1
    directed = [] if arguments.no_directed else arguments.directed
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    print("%d mutants, %d bench runs%s, %d jobs" % (len(mutants), len(runs),
                                                     "".join(" and %s" % target for target in directed),
                                                     arguments.jobs))

    # unmutated copy
    try:
        files = make_copy(out / "unmutated", design["files"], None)
    except OSError as error:
        print("MUTANTS FAILED: %s" % error)
        return 1
    baseline = judge("unmutated", files, runs, directed, out / "unmutated", arguments.timeout)
    if baseline["killed"]:
        print("MUTANTS FAILED: the unmutated design fails %s: %s" % (baseline["run"], baseline["reason"]))
        return 1

    # mutants
    verdicts = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(judge_mutant, mutant, design["files"], runs, directed, out, arguments.timeout,
                               arguments.proof_timeout)
                   for mutant in mutants]
        try:
            for future in futures:
                verdicts.append(future.result())
        except (MutantError, OSError) as error:
            print("MUTANTS FAILED: %s" % error)
            return 1

    # table
    width = max(len(verdict["name"]) for verdict in verdicts)
    print("%-*s  %-7s  %-10s  %s" % (width, "Mutant", "Kind", "Verdict", "Run that fails, or proof"))
    for verdict in verdicts:
        print("%-*s  %-7s  %-10s  %s" % (width, verdict["name"], verdict["kind"], verdict_word(verdict),
                                         verdict_note(verdict)))
    with open(out / "mutants.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "kind", "verdict", "run", "reason", "proof"])
        for verdict in verdicts:
            writer.writerow([verdict["name"], verdict["kind"], verdict_word(verdict), verdict["run"],
                             verdict["reason"] or verdict["equivalent"], verdict["proof"]])

    # An equivalent mutant that a bench kills was listed wrongly.
    wrong = [verdict["name"] for verdict in verdicts if verdict["killed"] and verdict["equivalent"]]
    if wrong:
        print("MUTANTS FAILED: killed, yet listed as equivalent: %s" % ", ".join(wrong))
        return 1

    # A proof that passes on a mutant that a bench kills is wrong as well.
    wrong = [verdict["name"] for verdict in verdicts if verdict["killed"] and verdict["proved"]]
    if wrong:
        print("MUTANTS FAILED: killed, yet proved equivalent: %s" % ", ".join(wrong))
        return 1

    # bars, over the mutants that can change a result
    judged = [verdict for verdict in verdicts if not verdict["proved"]]
    if not judged:
        print("MUTANTS FAILED: every mutant run is proved equivalent")
        return 1
    unproved = [verdict["name"] for verdict in verdicts if verdict["equivalent"] and not verdict["proved"]]
    if unproved:
        print("listed as equivalent without a passing proof, counted as survivors: %s" % ", ".join(unproved))
    killed = sum(verdict["killed"] for verdict in judged)
    control = [verdict for verdict in judged if verdict["kind"] == "control"]
    control_killed = sum(verdict["killed"] for verdict in control)
    total_share = killed / len(judged)
    control_share = control_killed / len(control) if control else 1.0
    print("%d proved equivalent, not counted" % (len(verdicts) - len(judged)))
    print("killed %d of %d (%.1f %%), control %d of %d (%.1f %%)" % (
        killed, len(judged), 100 * total_share, control_killed, len(control), 100 * control_share))
    if total_share < TOTAL_BAR or control_share < CONTROL_BAR:
        print("MUTANTS FAILED: below %.0f %% over all or %.0f %% in control" % (100 * TOTAL_BAR, 100 * CONTROL_BAR))
        return 1
    print("MUTANTS PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
