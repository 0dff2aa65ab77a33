#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_json.py    Design description of the patched ECO copy
# ------------------------------------------------------------------------------

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--src", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--merge", nargs=3, metavar=("FIRST", "SECOND", "COMBINED"),
                    help="run FIRST and SECOND as one run of COMBINED, in FIRST's place and with its seed")
parser.add_argument("--add-run", action="append", default=[], metavar="PLUSARGS")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        return f"{args.src}/{path}"
    return path


def test_of(run):
    for word in run.split():
        if word.startswith("+test="):
            return word.removeprefix("+test=")
    return None


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# Bench runs
runs = design["bench"]["plusargs"]
first_run = runs[0]

if args.merge:
    first, second, combined = args.merge
    tests = [test_of(run) for run in runs]
    for name in (first, second):
        if tests.count(name) != 1:
            sys.exit(f"design_json.py: {tests.count(name)} runs of test {name}, expected one")
    index = tests.index(first)
    runs[index] = " ".join(f"+test={combined}" if word == f"+test={first}" else word for word in runs[index].split())
    del runs[tests.index(second)]

runs.extend(args.add_run)

# Power and the record figures take the workload run, which stays first
if runs[0] != first_run:
    sys.exit(f"design_json.py: the first run changed from '{first_run}' to '{runs[0]}'")

print(json.dumps(design, indent=2))
