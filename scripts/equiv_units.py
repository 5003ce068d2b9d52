#!/usr/bin/env python3
# Equivalence of the changed units against release 1.1

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--reference", default="d3d6ab5")
parser.add_argument("--gate-reference", action="store_true",
                    help="compare the reference with itself")
parser.add_argument("--include", nargs="*", default=[],
                    help="modules proven even where their file is unchanged")
parser.add_argument("--repaired", nargs="*", default=[],
                    help="modules whose function was changed on purpose since the reference, left unproven")
parser.add_argument("--only", nargs="*", default=[],
                    help="instance paths to prove, of the units found")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--top", default="kankan_corr")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=300, help="seconds for one unit")
parser.add_argument("--budget", type=int, default=840, help="seconds for the whole check")
parser.add_argument("--seq", type=int, default=1)
parser.add_argument("--search-depth", type=int, default=24)
parser.add_argument("--search-seconds", type=int, default=150)
arguments = parser.parse_args()

proof_script = Path(__file__).resolve().parent / "equiv_proof.py"
out = Path(arguments.out).resolve()
started = time.time()


def say(text):
    print(f"equiv: {text}", flush=True)


def stop(text):
    say(text)
    print("EQUIV FAIL", flush=True)
    sys.exit(1)


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True)


# Check that the reference is a commit behind this checkout
reference = arguments.reference
if git("rev-parse", "--verify", "--quiet", f"{reference}^{{commit}}").returncode != 0:
    stop(f"reference commit {reference} is not in this repository (a shallow clone?)")
if git("merge-base", "--is-ancestor", reference, "HEAD").returncode != 0:
    stop(f"reference commit {reference} is not reachable from HEAD")

# Take the reference RTL from its commit
reference_rtl = out / "reference" / "rtl"
reference_rtl.mkdir(parents=True, exist_ok=True)
for old in reference_rtl.glob("*.sv"):
    old.unlink()
listing = git("ls-tree", "--name-only", f"{reference}:rtl")
if listing.returncode != 0:
    stop(f"no rtl folder in {reference}: {listing.stderr.strip()}")
for name in listing.stdout.split():
    if name.endswith(".sv"):
        shown = subprocess.run(["git", "show", f"{reference}:rtl/{name}"], capture_output=True)
        if shown.returncode != 0:
            stop(f"git show {reference}:rtl/{name} failed")
        (reference_rtl / name).write_bytes(shown.stdout)
gold_files = sorted(reference_rtl.glob("*.sv"))
say(f"reference {reference}: {len(gold_files)} files in {reference_rtl}")

# Find the files that differ from the reference
gate_rtl = reference_rtl if arguments.gate_reference else Path(arguments.rtl).resolve()
gate_files = sorted(gate_rtl.glob("*.sv"))
if not gate_files:
    stop(f"no RTL files in {gate_rtl}")
missing = sorted({f.name for f in gold_files} - {f.name for f in gate_files})
if missing:
    stop(f"files of {reference} missing from {gate_rtl}: {' '.join(missing)}")
changed = [f for f in gate_files
           if not (reference_rtl / f.name).exists() or (reference_rtl / f.name).read_bytes() != f.read_bytes()]
say(f"{len(changed)} of {len(gate_files)} files in {gate_rtl} differ from {reference}:"
    f" {' '.join(f.name for f in changed) or 'none'}")

modules = set(arguments.include)
for path in changed:
    modules.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))

# Leave out the repaired modules, by name
unknown = sorted(set(arguments.repaired) - modules)
if unknown and not arguments.gate_reference:
    stop(f"repaired modules that do not differ from {reference}: {' '.join(unknown)}")
for name in sorted(arguments.repaired):
    say(f"{name} not proven: its function was changed on purpose since {reference}")
if not modules:
    say("no changed module, nothing to prove")
    print("EQUIV PASS", flush=True)
    sys.exit(0)

environment = dict(os.environ)
environment.update({
    "EQUIV_TOP": arguments.top,
    "EQUIV_LIBERTY": " ".join(arguments.liberty),
    "EQUIV_GOLD_FILES": " ".join(map(str, gold_files)),
    "EQUIV_GATE_FILES": " ".join(map(str, gate_files)),
    "EQUIV_SEQ": str(arguments.seq),
    "EQUIV_SEARCH_DEPTH": str(arguments.search_depth),
    "EQUIV_SEARCH_SECONDS": str(arguments.search_seconds),
})

# List the instances of the changed modules
out.mkdir(parents=True, exist_ok=True)
instance_file = out / "instances.json"
instance_file.unlink(missing_ok=True)
with open(out / "instances.log", "w") as log:
    listed = subprocess.run(["yosys", "-q", "-y", str(proof_script)], stdout=log, stderr=subprocess.STDOUT,
                            env={**environment, "EQUIV_MODE": "list", "EQUIV_RESULT": str(instance_file)})
if listed.returncode != 0 or not instance_file.exists():
    stop(f"elaboration of {gate_rtl} failed, log {out / 'instances.log'}")
instances = json.loads(instance_file.read_text())
units = sorted((i for i in instances if i["module"] in modules), key=lambda i: i["path"])
unplaced = sorted(modules - {i["module"] for i in instances})
if unplaced:
    stop(f"changed modules with no instance under {arguments.top}: {' '.join(unplaced)}")
paths = [u["path"] for u in units]
if arguments.only:
    unknown = sorted(set(arguments.only) - set(paths))
    if unknown:
        stop(f"no unit {' '.join(unknown)} among the changed instances")
    units = [u for u in units if u["path"] in arguments.only]

# Keep the repaired units as black boxes of the units around them
units = [u for u in units if u["module"] not in arguments.repaired]
say(f"{len(units)} units, instances of {' '.join(sorted(modules - set(arguments.repaired)))}")


# Prove one unit
# Inner units are black boxes here, since each has its own proof.
def prove(unit):
    path = unit["path"]
    inner = [p for p in paths if p.startswith(path + ".")]
    stem = str(out / "units" / re.sub(r"[^A-Za-z0-9_.]+", "_", path))
    Path(stem).parent.mkdir(parents=True, exist_ok=True)
    result_file = Path(stem + ".json")
    log_file = Path(stem + ".log")
    result_file.unlink(missing_ok=True)
    begun = time.time()
    verdict = {"unit": path, "verdict": "ERROR", "detail": ""}
    limit = min(arguments.timeout, arguments.budget - (begun - started))
    try:
        if limit <= 0:
            raise subprocess.TimeoutExpired("yosys", 0)
        with open(log_file, "w") as log:
            run = subprocess.run(["yosys", "-q", "-y", str(proof_script)], stdout=log, stderr=subprocess.STDOUT,
                                 timeout=limit,
                                 env={**environment, "EQUIV_UNIT": path, "EQUIV_BLACKBOXES": " ".join(inner),
                                      "EQUIV_RESULT": str(result_file)})
        if result_file.exists() and run.returncode == 0:
            verdict = json.loads(result_file.read_text())
        else:
            verdict["detail"] = f"Yosys ended with status {run.returncode} and no verdict"
    except subprocess.TimeoutExpired:
        verdict.update({"verdict": "TIMEOUT", "detail": f"no verdict within {max(limit, 0):.0f} s"})
    verdict["module"] = unit["module"]
    verdict["inner"] = inner
    verdict["seconds"] = round(time.time() - begun, 1)
    verdict["log"] = str(log_file)
    matched = verdict.get("matched_bits", 0)
    gold_bits = verdict.get("gold", {}).get("register_bits", 0)
    gate_bits = verdict.get("gate", {}).get("register_bits", 0)
    nested = [g["gate"] for g in verdict.get("gate", {}).get("gates", []) if g.get("behind")]
    say(f"{path} ({unit['module']}) {verdict['verdict']} in {verdict['seconds']} s,"
        f" {matched} register bits matched of {gold_bits} old and {gate_bits} new"
        + (f", {len(nested)} clock gates behind another gate" if nested else "")
        + (f", {verdict['detail']}" if verdict["verdict"] != "EQUIVALENT" else ""))
    return verdict


with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    verdicts = list(pool.map(prove, units))

# Write the table of units
with open(out / "units.tsv", "w") as table:
    table.write("unit\tmodule\tverdict\tseconds\tregisters_matched\tregisters_old\tregisters_new"
                "\tgates_old\tgates_new\tequiv_cells\tunproven\n")
    for v in verdicts:
        table.write("\t".join(str(x) for x in (
            v["unit"], v["module"], v["verdict"], v["seconds"], v.get("matched_bits", ""),
            v.get("gold", {}).get("register_bits", ""), v.get("gate", {}).get("register_bits", ""),
            len(v.get("gold", {}).get("gates", [])), len(v.get("gate", {}).get("gates", [])),
            v.get("equiv_cells", ""), len(v.get("unproven", [])))) + "\n")

failed = [v for v in verdicts if v["verdict"] != "EQUIVALENT"]
say(f"{len(verdicts) - len(failed)} of {len(verdicts)} units equivalent in {time.time() - started:.0f} s,"
    f" table {out / 'units.tsv'}")
for v in failed:
    say(f"  {v['unit']} {v['verdict']}: {v.get('detail', '')} (log {v['log']})")
if arguments.repaired:
    say(f"{len(arguments.repaired)} repaired modules not proven: {' '.join(sorted(arguments.repaired))}")
print("EQUIV FAIL" if failed else "EQUIV PASS", flush=True)
sys.exit(1 if failed else 0)
