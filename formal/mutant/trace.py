#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# trace.py    Replays a counterexample of the mutant miter
# ------------------------------------------------------------------------------
"""Replay a counterexample on the miter and name what differs.

    trace.py MITER.aag MITER.map CEX.txt [REGISTER ...]

The counterexample is ABC's, for the miter with coupled power-up inputs. Each
power-up input of the mutant takes the value of its partner in the release, as
in the coupled miter, so the replay runs the same trace. The power-up value
of each named register (a part of its flattened name) is printed first.
"""

import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from couple import key  # noqa: E402

SHOWN_INPUTS = ("clk_adp", "pclk", "rst_adp_n", "presetn", "div_sync", "scan_clk")


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    aag_path, map_path, cex_path = sys.argv[1:4]
    shown_registers = sys.argv[4:]

    with open(aag_path) as handle:
        header = handle.readline().split()
        maxvar, inputs, latches, outputs, ands = map(int, header[1:6])
        lines = [handle.readline() for _ in range(inputs + latches + outputs + ands)]
    input_literals = [int(line) for line in lines[:inputs]]
    latch_rows = [list(map(int, line.split())) for line in lines[inputs:inputs + latches]]
    output_literals = [int(line) for line in lines[inputs + latches:inputs + latches + outputs]]
    and_rows = [tuple(map(int, line.split())) for line in lines[inputs + latches + outputs:]]

    input_names = {}
    partner = {}
    sides = defaultdict(dict)
    groups = defaultdict(dict)
    with open(map_path) as handle:
        for line in handle:
            fields = line.split(None, 3)
            if len(fields) < 4:
                continue
            kind, index, bit, name = fields[0], int(fields[1]), int(fields[2]), fields[3].strip()
            if kind == "input":
                input_names[index] = (name, bit)
            elif kind == "init":
                side, name_key = key(name, bit)
                if side is not None:
                    sides[name_key][side] = index
            elif kind == "wire" and re.match(r"^(golden|mutant)__", name):
                side, stem = name.split("__", 1)
                groups[stem].setdefault(side, {})[bit] = index
    for name_key, pair in sides.items():
        if len(pair) == 2:
            partner[pair["mutant"]] = pair["golden"]

    frames = defaultdict(dict)
    with open(cex_path) as handle:
        for line in handle:
            match = re.match(r"^pi(\d+)@(\d+)=([01])$", line.strip())
            if match:
                frames[int(match.group(2))][int(match.group(1))] = int(match.group(3))
    if not frames:
        raise SystemExit("trace.py: no input values in the counterexample")

    power_up = defaultdict(int)
    for (stem, bit), pair in sorted(sides.items()):
        if "golden" in pair and any(part in stem for part in shown_registers):
            power_up[stem] |= frames[0].get(pair["golden"], 0) << bit
    for stem, word in sorted(power_up.items()):
        print(f"power-up {stem.replace('@.', '')}: {word:#x}")

    def value(values, literal):
        return values[literal >> 1] ^ (literal & 1)

    state = {row[0] >> 1: (row[2] if len(row) > 2 else 0) for row in latch_rows}
    for frame in range(len(frames)):
        values = [0] * (maxvar + 1)
        for index, literal in enumerate(input_literals):
            source = partner.get(index, index)
            values[literal >> 1] = frames[frame].get(source, 0)
        for variable, bit in state.items():
            values[variable] = bit
        for lhs, first, second in and_rows:
            values[lhs >> 1] = value(values, first) & value(values, second)

        shown = []
        for index, (name, bit) in sorted(input_names.items()):
            if name in SHOWN_INPUTS:
                shown.append(f"{name}={values[input_literals[index] >> 1]}")
        differ = []
        for stem, pair in sorted(groups.items()):
            if "golden" not in pair or "mutant" not in pair:
                continue
            golden = sum(value(values, literal) << bit for bit, literal in pair["golden"].items())
            mutant = sum(value(values, literal) << bit for bit, literal in pair["mutant"].items())
            if golden != mutant:
                differ.append(f"{stem}: {golden:#x} / {mutant:#x}")
        bad = [value(values, literal) for literal in output_literals]
        print(f"frame {frame}: {' '.join(shown)} bad={bad[0]}")
        for line in differ:
            print(f"    differs {line}")

        state = {row[0] >> 1: value(values, row[1]) for row in latch_rows}


if __name__ == "__main__":
    main()
