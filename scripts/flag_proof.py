#!/usr/bin/env python3
# ==============================================================================
# flag_proof.py
# Equivalence proof of one bad-pixel mutant
# ==============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"
HELPERS = ("flag_cells.v", "flag_miter.sv", "flag_pairs.py", "clock_gates.py", "flag_cuts.py")

# Arithmetic nets that no flag reaches, each driven by one free value in both
# copies once flag_cuts has matched its two cones. They take out the pile-up
# engine, the window sums, the lanes' products, table and difference, the
# coefficients and the store's read-back word.
CUTS = (
    "step_corr",
    "psat",
    "g_lane[0].u_lane.scaled_count",
    "g_lane[0].u_lane.difference",
    "g_lane[1].u_lane.scaled_count",
    "g_lane[1].u_lane.difference",
    "u_regs.coef_q",
    "host_rdata",
)

# Control nets that no flag reaches, which the mutant copy takes from the
# revision after the same match. A free value would break the slot timing
# that the flag logic depends on.
MACROS = ["u_window.u_line%d.u_macro" % line for line in range(3)]
MACROS += ["u_cal.g_bank[%d].u_%s_mem.u_macro" % (bank, kind) for bank in range(4) for kind in ("cal", "air")]
MERGES = (
    "dt_req", "dt_pixel", "ga_req", "ga_pixel",
    "host_req", "host_we", "host_air", "host_pixel", "host_half", "host_wdata", "host_wstrb",
    "lane_in_valid", "lane_in_tag", "lane_out_valid", "u_output.lane_tag_i", "lane_busy",
    "credit_return", "view_start", "frame_err", "short_view", "pipeline_busy", "view_open",
    "req", "req_write", "req_addr", "req_wdata", "req_wstrb", "run", "flush",
    "cnt_ready", "s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid",
    "s_axi_arready", "s_axi_rresp", "s_axi_rvalid",
    *["u_cal.g_bank[%d].%s_data_q" % (bank, kind) for bank in range(4) for kind in ("cal", "air")],
    *["%s.%s" % (macro, pin) for macro in MACROS for pin in ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")],
)


class ProofError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def find_mutant(path, name):
    with open(path, "rb") as handle:
        for mutant in tomllib.load(handle).get("mutant", []):
            if mutant.get("name") == name:
                return mutant
    raise ProofError("%s lists no mutant %s" % (path, name))


def module_of(text, path):
    names = re.findall(r"^module\s+(\w+)", text, re.MULTILINE)
    if len(names) != 1:
        raise ProofError("%s holds %d modules, not one" % (path, len(names)))
    return names[0]


# The mutant copy is its own top, pcp_top_mutant, whose mutated module takes
# the suffix as well, so that both copies can be read into one design.
def write_sources(directory, design, mutant):
    files = design["files"]
    if mutant["file"] not in files:
        raise ProofError("%s is not in the design's file list" % mutant["file"])
    top_file = next((name for name in files if module_of((ROOT / name).read_text(), name) == design["top"]), None)
    if top_file is None:
        raise ProofError("no file holds the top module %s" % design["top"])

    revision = []
    for name in files:
        target = directory / "revision" / Path(name).name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text((ROOT / name).read_text())
        revision.append(target.relative_to(directory).as_posix())

    text = (ROOT / mutant["file"]).read_text()
    count = text.count(mutant["find"])
    if count != 1:
        raise ProofError("mutant %s: its text occurs %d times in %s" % (mutant["name"], count, mutant["file"]))
    text = text.replace(mutant["find"], mutant["replace"])
    renamed = {module_of(text, mutant["file"]), design["top"]}
    copies = {mutant["file"]: text}
    if top_file != mutant["file"]:
        copies[top_file] = (ROOT / top_file).read_text()

    mutated = []
    for name, text in copies.items():
        for module in renamed:
            text = re.sub(r"\b%s\b" % module, module + "_mutant", text)
        target = directory / "mutant" / Path(name).name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        mutated.append(target.relative_to(directory).as_posix())
    return revision, mutated


# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

def write_job(directory, revision, mutated, engine, timeout, depth):
    for helper in HELPERS:
        if not (FORMAL / helper).is_file():
            raise ProofError("no file %s" % (FORMAL / helper))
    sources = revision + mutated
    mode = ["mode bmc", "depth %d" % depth] if depth else ["mode prove"]
    lines = [
        "[options]",
        *mode,
        "timeout %d" % timeout,
        "",
        "[engines]",
        "abc bmc3" if depth else engine,
        "",
        "[script]",
        "read_verilog -sv flag_cells.v",
        "read_slang --ignore-assertions %s --top pcp_top --top pcp_top_mutant" % " ".join(sources),
        "read_slang %sflag_miter.sv --top flag_miter" % ("-D FLAG_BOUNDED " if depth else ""),
        "hierarchy -top flag_miter",
        "proc",
        "flatten",
        "plugin -i flag_pairs.py",
        "flag_pairs -macros",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "dffunmap",
        "plugin -i clock_gates.py",
        "clock_gates_as_enables",
        "plugin -i flag_cuts.py",
        "flag_cuts %s" % " ".join(CUTS),
        "flag_cuts -merge %s" % " ".join(MERGES),
        "opt_clean",
        "flag_pairs -registers",
        "setundef -undriven -anyseq",
        "opt -fast",
        "",
        "",
        "[files]",
    ]
    lines += [str(FORMAL / helper) for helper in HELPERS]
    lines += ["%s %s" % (source, directory / source) for source in sources]
    (directory / "flag.sby").write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove a bad-pixel mutant equivalent to the revision at its ports.")
    parser.add_argument("mutant", help="name in the mutant list")
    parser.add_argument("--mutants", type=Path, default=ROOT / "tests/mutants/bad_flag.toml")
    parser.add_argument("--design", type=Path, default=ROOT / "rtl/eco120b/design.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/flag_proofs")
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--timeout", type=int, default=600, help="seconds, past which the proof is undecided")
    parser.add_argument("--bmc", type=int, default=0, metavar="DEPTH",
                        help="search for a counterexample up to DEPTH cycles instead; never a proof")
    arguments = parser.parse_args()

    directory = (arguments.out / arguments.mutant).resolve()
    try:
        mutant = find_mutant(arguments.mutants, arguments.mutant)
        design = json.loads(arguments.design.read_text())
        directory.mkdir(parents=True, exist_ok=True)
        revision, mutated = write_sources(directory, design, mutant)
        write_job(directory, revision, mutated, arguments.engine, arguments.timeout, arguments.bmc)
    except (ProofError, OSError, KeyError, ValueError) as error:
        print("PROOF FAILED on %s: %s" % (arguments.mutant, error))
        return 1

    # Only sby's PASS with exit 0 is a proof. A counterexample, an unknown, an
    # error or a time-out fails.
    log = directory / "sby.log"
    start = time.time()
    status = 0
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sby", "-f", "flag.sby"], cwd=directory, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout + 120).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start
    verdicts = re.findall(r"DONE \((\w+), rc=\d+\)", log.read_text())
    verdict = verdicts[-1] if verdicts else "NONE"
    if status is None:
        verdict = "TIMEOUT"
    # A bounded search passes nothing. It shows that the setup can see a
    # difference, on a mutant that the benches kill.
    if arguments.bmc:
        trace = sorted(directory.glob("flag/engine_*/trace.vcd"))
        steps = re.findall(r"Checking assertions in step (\d+)", log.read_text())
        print("PROOF FAILED on %s: bounded search to %d cycles, verdict %s after %.0f s%s; log %s" % (
            arguments.mutant, arguments.bmc, verdict, seconds,
            ", counterexample at step %s (%s)" % (steps[-1] if steps else "?", trace[0]) if verdict == "FAIL" else "",
            log))
        return 1
    if status == 0 and verdict == "PASS":
        print("PROOF PASSED on %s in %.0f s: %s, no state of the two copies parts them" % (
            arguments.mutant, seconds, arguments.engine))
        return 0
    print("PROOF FAILED on %s: sby exit %s, verdict %s after %.0f s; log %s" % (
        arguments.mutant, status, verdict, seconds, log))
    return 1


if __name__ == "__main__":
    sys.exit(main())
