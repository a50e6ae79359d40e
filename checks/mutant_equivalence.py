#!/usr/bin/env python3
"""Proves that each listed mutant changes no output of its module from reset. The original and the
mutated module form a miter; ABC's dprove reduces it and PDR decides what is left. A mutant that
is refuted or left undecided fails the check."""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

MITER_SCRIPT = """read_verilog -sv original.sv
read_verilog -sv mutated.sv
prep
miter -equiv -flatten {module} {module}_mutant miter
hierarchy -top miter
prep -top miter
async2sync
dffunmap
zinit -all
techmap
opt_clean
setundef -zero
aigmap
opt_clean
select -assert-count 1 o:trigger
write_aiger -zinit miter.aig
"""


def abc(case, commands, timeout):
    result = subprocess.run(["yosys-abc", "-c", commands], cwd=case, capture_output=True, text=True,
                            timeout=timeout)
    return result.stdout


def verdict(text):
    if re.search(r"Networks are equivalent|Property proved", text):
        return "PROVED"
    if re.search(r"NOT EQUIVALENT|was asserted in frame|Counter-example", text):
        return "REFUTED"
    return "UNDECIDED"


def prove(entry, case, timeout):
    source = pathlib.Path(entry["file"]).read_text()
    if source.count(entry["original"]) != 1:
        return "ERROR", f"the original text is not found once in {entry['file']}"
    module = entry["module"]
    mutated = source.replace(entry["original"], entry["mutated"])
    mutated = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_mutant", mutated, count=1)
    case.mkdir(parents=True)
    (case / "original.sv").write_text(source)
    (case / "mutated.sv").write_text(mutated)
    (case / "miter.ys").write_text(MITER_SCRIPT.format(module=module))
    build = subprocess.run(["yosys", "-q", "miter.ys"], cwd=case, capture_output=True, text=True)
    (case / "yosys.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0 or not (case / "miter.aig").stat().st_size:
        return "ERROR", f"the miter was not built (see {case}/yosys.log)"

    # dprove merges the registers that stay equal and writes what it leaves undecided to sm01.aig
    log = abc(case, "read_aiger miter.aig; print_stats; dprove -v", timeout)
    (case / "dprove.log").write_text(log)
    state = verdict(log)
    # a bounded run from reset refutes a mutant that shows within a few periods
    if state == "UNDECIDED":
        log = abc(case, "read_aiger miter.aig; bmc3 -F 400 -T 120", 300)
        (case / "bmc.log").write_text(log)
        if re.search(r"was asserted in frame", log):
            state = "REFUTED"
    if state == "UNDECIDED" and (case / "sm01.aig").exists():
        log = abc(case, f"read_aiger sm01.aig; print_stats; pdr -T {timeout}", timeout + 60)
        (case / "pdr.log").write_text(log)
        state = verdict(log)
    return state, f"see {case}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="checks/equivalent_mutants.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof engine")
    args = parser.parse_args()

    entries = json.loads(pathlib.Path(args.list).read_text())
    if not entries:
        sys.exit("mutant_equivalence: no mutant listed")
    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    proved = 0
    for index, entry in enumerate(entries):
        try:
            state, where = prove(entry, work / f"mutant_{index}", args.timeout)
        except subprocess.TimeoutExpired:
            state, where = "TIMEOUT", f"see {work}/mutant_{index}"
        name = f"mutant {index} in {entry['module']} ({entry['mutant']})"
        if state == "PROVED":
            proved += 1
            print(f"PASS  {name}: changes no output")
        else:
            print(f"FAIL  {name}: {state}, {where}")
    print(f"mutant_equivalence: {proved} of {len(entries)} mutants proved to change no output")
    return 0 if proved == len(entries) else 1


if __name__ == "__main__":
    sys.exit(main())
