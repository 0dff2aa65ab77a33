# ------------------------------------------------------------------------------
# __main__.py    Run the reference model on a scenario file
# ------------------------------------------------------------------------------

import argparse
import json
import sys

from .reference import run_scenario


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("scenario", help="JSON scenario file")
    parser.add_argument("--values", action="store_true", help="print 256-bit record values")
    args = parser.parse_args()

    with open(args.scenario) as handle:
        results = run_scenario(json.load(handle))

    for index, record in enumerate(results["records"]):
        if record.get("marker"):
            line = f"marker   dropped {record['dropped']}"
        else:
            line = (f"{record['direction']} seq {record['seq']:3d} slot {record['slot']:2d}"
                    f" hits {record['hits']:#04x} timestamp {record['timestamp']}")
        if args.values:
            line += f"  {record['value']}"
        print(f"{index:4d}  {line}")

    print()
    for name, value in results["counters"].items():
        print(f"{name:18s} {value}")

    if results["apb"]:
        print()
    for access in results["apb"]:
        kind = "write" if access["write"] else "read"
        print(f"{kind:5s} {access['address']:03x}  prdata {access['prdata']:08x}"
              f"  pslverr {int(access['pslverr'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
