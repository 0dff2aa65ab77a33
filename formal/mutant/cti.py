#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cti.py    One step of induction on the lemma miter, and its counterexample
# ------------------------------------------------------------------------------
"""Check that the lemma miter's bad output cannot rise in one step from any
state in which it is low, and show a state that breaks this.

    cti.py build MITER.aag MITER.map LEMMAS STEP.aig
    cti.py show MITER.aag MITER.map LEMMAS MODEL [NAME ...]

The step starts from the register values themselves: the wire of each
register port (golden__reg__NAME, mutant__reg__NAME) is cut and driven by a
free input, one input for both designs where the register bit is in the
equality of LEMMAS, and the miter's other latches are free inputs too. From
them the miter's logic runs one step and the next, with free inputs in each.
The output of STEP.aig is high where bad is low in the first step and high in
the second. The miter's latches hold the register values of the step before,
so every state of the miter that meets the relation is one of these inputs;
an unsatisfiable STEP.aig (ABC's sat) therefore shows the relation to be
inductive, and with bad low in the first step of every run (a bounded check),
bad never rises.

build also writes STEP.cnf, the same problem for a SAT solver. show replays a
satisfying assignment (ABC's write_cex -n, or the model that yices-sat
--model prints for STEP.cnf) and prints, for both
steps, the lemmas that fail, the register ports that differ between the
designs, and every wire of the miter whose name holds one of the NAMEs.
"""

import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from miter import read_lemmas  # noqa: E402


def read_aag(path):
    with open(path) as handle:
        header = handle.readline().split()
        if header[0] != "aag":
            raise SystemExit(f"cti.py: {path} is not ASCII AIGER")
        maxvar, inputs, latches, outputs, ands = map(int, header[1:6])
        rows = [handle.readline().split() for _ in range(inputs + latches + outputs + ands)]
    input_literals = [int(row[0]) for row in rows[:inputs]]
    latch_rows = [list(map(int, row)) for row in rows[inputs:inputs + latches]]
    output_literals = [int(row[0]) for row in rows[inputs + latches:inputs + latches + outputs]]
    and_rows = [tuple(map(int, row)) for row in rows[inputs + latches + outputs:]]
    if outputs != 1:
        raise SystemExit("cti.py: the miter must have one output")
    return maxvar, input_literals, latch_rows, output_literals[0], and_rows


def read_map(path):
    wires = defaultdict(dict)
    input_names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 3)
            if len(fields) < 4:
                continue
            if fields[0] == "wire":
                wires[fields[3].strip()][int(fields[2])] = int(fields[1])
            elif fields[0] == "input":
                input_names[int(fields[1])] = (fields[3].strip(), int(fields[2]))
    return wires, input_names


class Step:
    """The two steps, built on a backend: AIG literals or bit values."""

    def __init__(self, aag_path, map_path, lemma_path):
        self.maxvar, self.inputs, self.latches, self.bad, self.ands = read_aag(aag_path)
        self.wires, self.input_names = read_map(map_path)
        registers = {}
        for name, bits in self.wires.items():
            if name.startswith("golden__reg__"):
                registers[name[len("golden__"):]] = len(bits)
        if not registers:
            raise SystemExit("cti.py: the miter has no register ports")

        def wire(side, name):
            return f"{side}__{name}"

        excluded, _ = read_lemmas(lemma_path, registers, wire)
        # Leaves of the first step: (variable, negated) -> leaf index
        self.cuts = {}
        self.leaf_count = 0
        shared = 0
        for name in sorted(registers):
            for bit in sorted(self.wires["golden__" + name]):
                pair = [self.wires["golden__" + name][bit], self.wires["mutant__" + name].get(bit)]
                if pair[1] is None:
                    raise SystemExit(f"cti.py: no mutant bit {bit} of {name}")
                if bit in excluded.get(name, set()):
                    leaves = [self.new_leaf(), self.new_leaf()]
                else:
                    leaves = [self.new_leaf()] * 2
                    shared += 1
                for literal, leaf in zip(pair, leaves):
                    if literal < 2:
                        raise SystemExit(f"cti.py: {name}[{bit}] is a constant")
                    self.cuts.setdefault(literal >> 1, (leaf, literal & 1))
        self.latch_leaves = {}
        for row in self.latches:
            if row[0] >> 1 not in self.cuts:
                self.latch_leaves[row[0] >> 1] = self.new_leaf()
        self.input_leaves = [[self.new_leaf() for _ in self.inputs] for _ in range(2)]
        self.summary = (f"{len(self.cuts)} register bits cut ({shared} shared), "
                        f"{len(self.latch_leaves)} other latches, {len(self.inputs)} inputs a step")

    def new_leaf(self):
        self.leaf_count += 1
        return self.leaf_count - 1

    def run(self, leaf, conj):
        """Both steps. leaf(i) gives leaf i; conj(a, b) and x ^ 1 on results."""
        frames = []
        values = {}
        for step in range(2):
            mapping = {0: 0}
            for literal, index in zip(self.inputs, self.input_leaves[step]):
                mapping[literal >> 1] = leaf(index)
            for row in self.latches:
                variable = row[0] >> 1
                if step == 0:
                    if variable in self.latch_leaves:
                        mapping[variable] = leaf(self.latch_leaves[variable])
                    else:
                        mapping[variable] = 0
                else:
                    mapping[variable] = values[variable]
            if step == 0:
                for variable, (index, negated) in self.cuts.items():
                    mapping[variable] = leaf(index) ^ negated
            for lhs, first, second in self.ands:
                if step == 0 and lhs >> 1 in self.cuts:
                    continue
                mapping[lhs >> 1] = conj(mapping[first >> 1] ^ (first & 1), mapping[second >> 1] ^ (second & 1))

            def get(literal, mapping=mapping):
                return mapping[literal >> 1] ^ (literal & 1)

            frames.append(get)
            values = {row[0] >> 1: get(row[1]) for row in self.latches}
        return frames


def build(aag_path, map_path, lemma_path, out_path):
    step = Step(aag_path, map_path, lemma_path)
    count = step.leaf_count
    next_var = [count]
    out_ands = []
    cache = {}

    def conj(first, second):
        if first == 0 or second == 0 or first == second ^ 1:
            return 0
        if first == 1:
            return second
        if second == 1 or first == second:
            return first
        key = (max(first, second), min(first, second))
        if key not in cache:
            next_var[0] += 1
            cache[key] = 2 * next_var[0]
            out_ands.append((cache[key],) + key)
        return cache[key]

    first, second = step.run(lambda index: 2 * (index + 1), conj)
    output = conj(first(step.bad) ^ 1, second(step.bad))

    def encode(value):
        data = bytearray()
        while value & ~0x7F:
            data.append((value & 0x7F) | 0x80)
            value >>= 7
        data.append(value)
        return bytes(data)

    with open(out_path, "wb") as handle:
        handle.write(f"aig {next_var[0]} {count} 0 1 {len(out_ands)}\n{output}\n".encode())
        for lhs, left, right in out_ands:
            handle.write(encode(lhs - left) + encode(left - right))
    # The same step as DIMACS CNF, variable i + 1 for input i, for a SAT solver
    # that prints its model (yices-sat --model)
    false = next_var[0] + 1

    def dimacs(literal):
        variable = literal >> 1 if literal >= 2 else false
        return -variable if literal & 1 else variable

    with open(re.sub(r"\.aig$", "", out_path) + ".cnf", "w") as handle:
        handle.write(f"p cnf {false} {3 * len(out_ands) + 2}\n{-false} 0\n{dimacs(output)} 0\n")
        for lhs, left, right in out_ands:
            handle.write(f"{-dimacs(lhs)} {dimacs(left)} 0\n{-dimacs(lhs)} {dimacs(right)} 0\n"
                         f"{dimacs(lhs)} {-dimacs(left)} {-dimacs(right)} 0\n")
    print(f"cti: {step.summary}, {len(out_ands)} AND gates, output {output}")


def show(aag_path, map_path, lemma_path, cex_path, names):
    step = Step(aag_path, map_path, lemma_path)
    assignment = {}
    with open(cex_path) as handle:
        text = handle.read()
    for token in text.split():
        match = re.match(r"^pi(\d+)(?:@0)?=([01])$", token)
        if match:
            assignment[int(match.group(1))] = int(match.group(2))
    if not assignment and text.split()[:1] == ["sat"]:
        # A DIMACS model: variable i + 1 is input i
        for token in text.split()[1:]:
            number = int(token)
            if 0 < abs(number) <= step.leaf_count:
                assignment[abs(number) - 1] = int(number > 0)
    if not assignment:
        raise SystemExit("cti.py: no input values in the assignment")
    frames = step.run(lambda index: assignment.get(index, 0), lambda a, b: a & b)
    wires = step.wires
    for index, get in enumerate(frames):
        def word(name):
            return sum(get(literal) << bit for bit, literal in wires[name].items())

        clocks = " ".join(f"{name}={get(literal)}" for literal, (name, bit) in
                          ((step.inputs[i], step.input_names[i]) for i in sorted(step.input_names))
                          if name in ("clk_adp", "pclk", "rst_adp_n", "presetn", "div_sync"))
        print(f"step {index}: {clocks} bad={get(step.bad)}")
        for name in sorted(wires):
            if name.startswith("lemma_") and word(name) != 1:
                print(f"    fails {name}")
            if name in ("state_equal", "state_ok") and word(name) != 1:
                print(f"    fails {name}")
            if name == "differ" and word(name) != 0:
                print("    an output or register file pin differs")
        for name in sorted(wires):
            if name.startswith("golden__reg__"):
                partner = "mutant__" + name[len("golden__"):]
                if partner in wires and word(name) != word(partner):
                    print(f"    differs {name[len('golden__reg__'):]}: {word(name):#x} / {word(partner):#x}")
        for name in sorted(wires):
            if any(part in name for part in names):
                print(f"    {name} = {word(name):#x}")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "build":
        build(*sys.argv[2:6])
    elif len(sys.argv) >= 6 and sys.argv[1] == "show":
        show(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
