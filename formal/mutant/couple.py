#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# couple.py    Same power-up for the registers of both designs
# ------------------------------------------------------------------------------
"""Tie the power-up value of each register of the mutant to that of the
register of the same name in the release.

    couple.py MITER.aag MITER.map OUT.aig

The miter is written as ASCII AIGER, with zero-initialized latches and one
input for the power-up value of each register without a reset value. Every
such input of the mutant is replaced by its partner of the release, and the
result is written as binary AIGER for ABC. A register without a partner keeps
its own input, so it may power up in any state, and is counted.
"""

import re
import sys
from collections import defaultdict

PREFIX = re.compile(r"^\$auto\$clk2fflogic\.cc:\d+:sample_data\$")
SUFFIX = re.compile(r"#sampled\$\d+$")
SIDE = re.compile(r"(^|\\|\$flatten\\)(golden|mutant)\.")


# A register that the lemma miter made a port can take the name of the miter's
# wire, golden__reg__NAME or mutant__reg__NAME
PORT_SIDE = re.compile(r"^(golden|mutant)__(reg__\S+)$")


def key(name, bit):
    stem = SUFFIX.sub("", PREFIX.sub("", name))
    port = PORT_SIDE.match(stem)
    if port:
        return port.group(1), ("@__" + port.group(2), bit)
    sides = SIDE.findall(stem)
    if len(sides) != 1:
        return None, None
    return sides[0][1], (SIDE.sub(r"\1@.", stem), bit)


def encode(value):
    data = bytearray()
    while value & ~0x7F:
        data.append((value & 0x7F) | 0x80)
        value >>= 7
    data.append(value)
    return bytes(data)


def write_binary(path, header, inputs, latches, outputs, ands, lines):
    """Binary AIGER, which ABC reads; the inputs and latches keep their order."""
    with open(path, "wb") as handle:
        handle.write((" ".join(["aig"] + header[1:]) + "\n").encode())
        for index in range(inputs, inputs + latches):
            tokens = lines[index].split()
            if int(tokens[0]) != 2 * (index + 1):
                raise SystemExit("couple.py: latches are not numbered in order")
            handle.write((" ".join(tokens[1:]) + "\n").encode())
        for index in range(inputs + latches, inputs + latches + outputs):
            handle.write((lines[index] + "\n").encode())
        for index in range(inputs + latches + outputs, inputs + latches + outputs + ands):
            lhs, first, second = map(int, lines[index].split())
            if lhs != 2 * (index - outputs + 1):
                raise SystemExit("couple.py: AND gates are not numbered in order")
            first, second = max(first, second), min(first, second)
            if first >= lhs:
                raise SystemExit("couple.py: an AND gate reads a later one")
            handle.write(encode(lhs - first) + encode(first - second))
        rest = lines[inputs + latches + outputs + ands:]
        handle.write("\n".join(line for line in rest if line).encode() + b"\n")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    aag_path, map_path, out_path = sys.argv[1:]

    pairs = defaultdict(dict)
    unnamed = 0
    with open(map_path) as handle:
        for line in handle:
            fields = line.split(None, 3)
            if fields[0] != "init":
                continue
            side, name = key(fields[3].strip(), int(fields[2]))
            if side is None:
                unnamed += 1
                continue
            if side in pairs[name]:
                raise SystemExit(f"couple.py: {name} twice in the {side}")
            pairs[name][side] = int(fields[1])

    with open(aag_path) as handle:
        header = handle.readline().split()
        if header[0] != "aag":
            raise SystemExit("couple.py: not an ASCII AIGER file")
        maxvar, inputs, latches, outputs, ands = map(int, header[1:6])
        body = handle.read().split("\n")
    input_literals = [int(body[index]) for index in range(inputs)]

    # Mutant power-up input -> release power-up input
    replace = {}
    single = 0
    for name, sides in pairs.items():
        if len(sides) != 2:
            single += 1
            continue
        golden = input_literals[sides["golden"]]
        mutant = input_literals[sides["mutant"]]
        replace[mutant] = golden
        replace[mutant + 1] = golden + 1

    def mapped(token):
        value = int(token)
        return str(replace.get(value, value))

    # Positional sections: inputs, latches, outputs, AND gates, then symbols
    out = body[:inputs]
    for index in range(inputs, inputs + latches + outputs + ands):
        tokens = body[index].split()
        if index < inputs + latches:
            tokens[1] = mapped(tokens[1])
        elif index < inputs + latches + outputs:
            tokens[0] = mapped(tokens[0])
        else:
            tokens[1] = mapped(tokens[1])
            tokens[2] = mapped(tokens[2])
        out.append(" ".join(tokens))
    out.extend(body[inputs + latches + outputs + ands:])

    write_binary(out_path, header, inputs, latches, outputs, ands, out)

    print(f"couple: {len(replace) // 2} register bits coupled, {single} without a partner, "
          f"{unnamed} power-up inputs of no design")


if __name__ == "__main__":
    main()
