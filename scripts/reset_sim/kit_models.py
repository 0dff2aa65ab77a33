#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# kit_models.py    Kit cell models for the cells that sources name
# ------------------------------------------------------------------------------
import argparse
import os
import pathlib
import re
import sys

MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Write kit cell models for the cells that the sources name")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # The kit ships RVT models only; the other flavours share their function
    modules = {}
    primitives = {}
    for path in sorted(MODELS.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for body in re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule\n", text, re.S | re.M):
            modules[re.match(r"module (\w+)_ASAP7_75t_R", body).group(1)] = body
        for body in re.findall(r"^primitive .*?^endprimitive\n", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive (\w+)", body).group(1), body)

    wanted = set()
    for source in args.sources:
        wanted.update(CELL.findall(pathlib.Path(source).read_text()))
    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in wanted
                     if base not in modules and not PHYSICAL.match(base))
    if missing:
        print(f"no kit model for {', '.join(missing)}")
        return 1

    parts = list(primitives.values())
    for base, flavour in sorted(wanted):
        if base in modules:
            parts.append(modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1))
        else:
            parts.append(f"module {base}_ASAP7_75t_{flavour} ();\nendmodule\n")
    pathlib.Path(args.out).write_text("".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
