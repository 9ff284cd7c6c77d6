#!/usr/bin/env python3
# Equivalence proofs for surviving mutants

import argparse
import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

PARTITION_FILES = json.loads((ROOT / "designs/dmc_subchannel.json").read_text())["files"]
TOP_FILES = json.loads((ROOT / "design.json").read_text())["files"]

# Cells and SRAMs stay black boxes on both sides
CELL_FILES = ["sim/ICGx2_ASAP7_75t_R.sv"] + sorted(str(path.relative_to(ROOT))
                                                   for path in (ROOT / "rtl/macro_models").glob("*.sv"))
CELLS = [pathlib.Path(name).stem for name in CELL_FILES]

# Each proof names the sign-off mutant it answers, the module that bounds the proof, and the
# change that makes the mutant, as a text replacement in one RTL file. Signals listed under hide
# differ inside the mutant by design, so only what they drive is compared.
PROOFS = [
    {
        "name": "dmc_subchannel mutant 107",
        "top": "dmc_core",
        "files": PARTITION_FILES,
        "blackbox": [],
        "hide": [],
        "file": "rtl/dmc_scheduler.sv",
        "old": "assign take_pick = slot_free && !maint_valid && (!early_ok || cas_wins) && pick_ok;",
        "new": "assign take_pick = slot_free && (!early_ok || cas_wins) && pick_ok;",
        "reason": "a maintenance request is raised only in refresh or repair states that also raise hold, "
                  "and pick_ok is low under hold",
    },
    {
        "name": "okehampton_dmc mutant 22",
        "top": "okh_arbiter",
        "files": ["rtl/okh_pkg.sv", "rtl/okh_arbiter.sv"],
        "blackbox": [],
        "hide": ["host_capacity"],
        "file": "rtl/okh_arbiter.sv",
        "old": "if (force_control && int'(control_partition) == partition && capacity[partition] > 0",
        "new": "if (force_control && int'(control_partition) == partition",
        "reason": "a host capacity of -1 in place of 0 grants no lane either, because a lane is granted only "
                  "while the lanes granted are fewer than the capacity",
    },
]


def yosys_script(proof, source, mutated):
    """Return a Yosys script that proves the original and the mutated design equal."""
    lines = []
    for side, folder in (("gold", source), ("gate", mutated)):
        options = " ".join(f"--blackboxed-module {name}" for name in CELLS + proof["blackbox"])
        files = " ".join([str(source / name) for name in CELL_FILES] + [str(folder / name) for name in proof["files"]])
        lines += [
            f"read_slang --top {proof['top']} {options} {files}",
            f"hierarchy -top {proof['top']}",
            "proc",
            "chformal -remove",
            "flatten",
            "memory",
            "opt_clean -purge",
        ]
        if side == "gate":
            lines += [f"rename -hide w:{name}*" for name in proof.get("hide", [])]
        lines += [
            f"rename {proof['top']} {side}",
            f"design -stash {side}",
        ]
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 4",
        "equiv_induct -seq 4",
        "equiv_status -assert",
    ]
    return "\n".join(lines) + "\n"


def run_proof(proof, work, timeout):
    """Prove one mutant equal to the RTL; return proved, unproved or error."""
    mutated = work / "mutated"
    for name in proof["files"]:
        target = mutated / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text((ROOT / name).read_text())
    text = (ROOT / proof["file"]).read_text()
    if text.count(proof["old"]) != 1:
        raise SystemExit(f"{proof['name']}: the text to change is not found once in {proof['file']}")
    (mutated / proof["file"]).write_text(text.replace(proof["old"], proof["new"]))

    script = work / "proof.ys"
    script.write_text(yosys_script(proof, ROOT, mutated))
    log = work / "proof.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=ROOT,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{proof['name']}: no answer within {timeout} s")
        return "error"
    lines = log.read_text().splitlines()
    status = [line.strip() for line in lines if "Equivalence successfully proven" in line or "unproven $equiv" in line]
    errors = [line.strip() for line in lines if line.startswith("ERROR")]
    verdict = "error"
    if result.returncode == 0 and any("successfully proven" in line for line in status):
        verdict = "proved"
    elif any("unproven" in line for line in status):
        verdict = "unproved"
    shown = status[-1] if status else (errors[-1] if errors else "no status line in the log")
    print(f"{proof['name']}: {verdict}, exit {result.returncode}; {shown}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equal to the RTL")
    parser.add_argument("--case", help="a JSON file with one more proof, such as a change that must fail")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if Yosys finds every proof unequal")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--keep", help="folder for the scripts and logs")
    args = parser.parse_args()

    proofs = PROOFS
    if args.case:
        case = json.loads(pathlib.Path(args.case).read_text())
        if isinstance(case["files"], str):
            case["files"] = {"partition": PARTITION_FILES, "top": TOP_FILES}[case["files"]]
        proofs = [case]

    failed = 0
    with tempfile.TemporaryDirectory() as temporary:
        base = pathlib.Path(args.keep) if args.keep else pathlib.Path(temporary)
        for index, proof in enumerate(proofs):
            work = base / f"proof{index}"
            work.mkdir(parents=True, exist_ok=True)
            print(f"proving {proof['name']}: {proof['reason']}")
            verdict = run_proof(proof, work, args.timeout)
            failed += int(verdict != ("unproved" if args.expect_fail else "proved"))

    print(f"{len(proofs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
