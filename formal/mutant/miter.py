#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# miter.py    Sequential miter of two flattened designs
# ------------------------------------------------------------------------------
"""Write the miter of the release and a mutant, both flattened with their
register files lifted to ports.

    miter.py GOLDEN.il MUTANT.il MITER.v [--regular-clocks] [--lemmas FILE]

The miter drives both designs from the same inputs, gives the register files of
both the same read data, and raises bad where an output differs or where a
register file is driven differently in a way that the register file acts on.
With --regular-clocks, clk_adp toggles in every step and pclk in every fourth,
for a bounded search that reaches deeper; a proof then covers only those
clocks.

With --lemmas, the registers of both designs are ports named reg__NAME
(regports.py), and bad also rises where the state leaves the relation that
FILE states: every register bit equal in both designs, except the bits that
an exclude line names, and every lemma true. A proof then shows that relation
to hold in every reachable state, which an induction can check where the
plain miter is too hard. FILE holds lines of the forms

    exclude NAME              all bits of a register
    exclude NAME[MSB:LSB]     some of its bits
    lemma LABEL: EXPRESSION   Verilog, with g{NAME} and m{NAME} for a register
                              of the release and of the mutant

where NAME is the flattened register name, as in gen_direction[0].u_x.y.
"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from regports import port_name  # noqa: E402

# Held as in the sign-off scan entry
CONSTANTS = {"scan_en": "1'b0", "scan_mode": "1'b0"}

# Pins of the register file, by what they need to agree
MACRO_ALWAYS = ("rclk", "wclk", "ren_in", "wen_in")
MACRO_ON_WRITE = ("waddr_in", "wdata_in", "wmask_in")
MACRO_ON_READ = ("raddr_in",)
MACRO_READ_DATA = "rdata_out"


def read_ports(path):
    """Ports of the one module in an RTLIL file: name -> (direction, width)."""
    ports = {}
    module = None
    pattern = re.compile(r"^\s*wire (?:width (\d+) )?(?:(input|output|inout) \d+ )(\S+)$")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                if module is not None:
                    raise SystemExit(f"miter.py: {path} holds more than one module")
                module = line.split()[1].lstrip("\\")
                continue
            match = pattern.match(line.rstrip())
            if match:
                width = int(match.group(1) or 1)
                if match.group(2) == "inout":
                    raise SystemExit(f"miter.py: inout port {match.group(3)}")
                ports[match.group(3).lstrip("\\")] = (match.group(2), width)
    if module is None or not ports:
        raise SystemExit(f"miter.py: no module with ports in {path}")
    return module, ports


def read_lemmas(path, registers, wire):
    """Excluded bits by register port, and (label, Verilog) lemmas."""
    excluded = {}
    lemmas = []

    def port(name):
        key = port_name(name)
        if key not in registers:
            raise SystemExit(f"miter.py: {path}: no register {name}")
        return key

    def reference(match):
        side = "golden" if match.group(1) == "g" else "mutant"
        return wire(side, port(match.group(2)))

    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r"^exclude\s+(\S+?)(?:\[(\d+):(\d+)\])?$", line)
            if match:
                key = port(match.group(1))
                width = registers[key]
                if match.group(2) is None:
                    bits = set(range(width))
                else:
                    top, bottom = int(match.group(2)), int(match.group(3))
                    if not bottom <= top < width:
                        raise SystemExit(f"miter.py: {path}:{number}: bits out of range")
                    bits = set(range(bottom, top + 1))
                excluded.setdefault(key, set()).update(bits)
                continue
            match = re.match(r"^lemma\s+([A-Za-z0-9_]+)\s*:\s*(.+)$", line)
            if match:
                expression = re.sub(r"\b([gm])\{([^}]+)\}", reference, match.group(2))
                if re.search(r"\b[gm]\{", expression):
                    raise SystemExit(f"miter.py: {path}:{number}: unresolved reference")
                lemmas.append((match.group(1), f"({expression})"))
                continue
            raise SystemExit(f"miter.py: {path}:{number}: unparsed line: {line}")
    if not lemmas and not excluded:
        raise SystemExit(f"miter.py: {path} states nothing")
    return excluded, lemmas


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    arguments = sys.argv[4:]
    regular = "--regular-clocks" in arguments
    lemma_path = None
    if "--lemmas" in arguments:
        at = arguments.index("--lemmas")
        if at + 1 >= len(arguments):
            raise SystemExit(__doc__)
        lemma_path = arguments[at + 1]
        del arguments[at:at + 2]
    if len(sys.argv) < 4 or [a for a in arguments if a != "--regular-clocks"]:
        raise SystemExit(__doc__)
    clocks = ("clk_adp", "pclk") if regular else ()
    golden_module, golden_ports = read_ports(sys.argv[1])
    mutant_module, mutant_ports = read_ports(sys.argv[2])
    if golden_ports != mutant_ports:
        raise SystemExit("miter.py: the two designs have different ports")

    registers = {name: width for name, (direction, width) in golden_ports.items()
                 if direction == "output" and name.startswith("reg__")}
    if lemma_path and not registers:
        raise SystemExit("miter.py: --lemmas needs the registers as ports (regports.py)")
    if registers and not lemma_path:
        raise SystemExit("miter.py: register ports without --lemmas")
    macros = sorted({name.rsplit(".", 1)[0] for name in golden_ports if "." in name})
    for macro in macros:
        for pin in MACRO_ALWAYS + MACRO_ON_WRITE + MACRO_ON_READ + (MACRO_READ_DATA,):
            if f"{macro}.{pin}" not in golden_ports:
                raise SystemExit(f"miter.py: {macro} has no pin {pin}")
    known = {f"{macro}.{pin}" for macro in macros
             for pin in MACRO_ALWAYS + MACRO_ON_WRITE + MACRO_ON_READ + (MACRO_READ_DATA,)}
    stray = [name for name in golden_ports if "." in name and name not in known]
    if stray:
        raise SystemExit(f"miter.py: lifted pins of no register file: {stray}")

    lines = ["// Generated by formal/mutant/miter.py", "module miter ("]
    inputs = [(name, width) for name, (direction, width) in sorted(golden_ports.items())
              if direction == "input" and "." not in name and name not in CONSTANTS
              and name not in clocks]
    read_data = [(f"read_data_{index}", golden_ports[f"{macro}.{MACRO_READ_DATA}"][1])
                 for index, macro in enumerate(macros)]
    port_list = [name for name, _ in inputs + read_data] + ["bad"]
    lines.append("  " + ",\n  ".join(port_list))
    lines.append(");")
    for name, width in inputs + read_data:
        lines.append(f"  input [{width - 1}:0] {name};")
    lines.append("  output bad;")
    lines.append("")
    if regular:
        lines.append("  reg       clk_adp = 1'b0;")
        lines.append("  reg [1:0] pclk_count = 2'd0;")
        lines.append("  wire      pclk = pclk_count[1];")
        lines.append("  always @($global_clock) begin")
        lines.append("    clk_adp <= !clk_adp;")
        lines.append("    pclk_count <= pclk_count + 2'd1;")
        lines.append("  end")
        lines.append("")

    # Both designs
    for side, module in (("golden", golden_module), ("mutant", mutant_module)):
        for name, (direction, width) in sorted(golden_ports.items()):
            if direction == "output":
                lines.append(f"  wire [{width - 1}:0] {side}__{name.replace('.', '__').replace('[', '_').replace(']', '_')};")
        lines.append(f"  {module} {side} (")
        connections = []
        for name, (direction, width) in sorted(golden_ports.items()):
            if direction == "input":
                if name in CONSTANTS:
                    value = CONSTANTS[name]
                elif name.endswith("." + MACRO_READ_DATA):
                    value = f"read_data_{macros.index(name.rsplit('.', 1)[0])}"
                else:
                    value = name
            else:
                value = f"{side}__{name.replace('.', '__').replace('[', '_').replace(']', '_')}"
            connections.append(f"    .{escaped(name)}({value})")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    def wire(side, name):
        return f"{side}__{name.replace('.', '__').replace('[', '_').replace(']', '_')}"

    # Differences
    terms = []
    for name, (direction, width) in sorted(golden_ports.items()):
        if direction != "output" or "." in name or name in registers:
            continue
        terms.append(f"({wire('golden', name)} != {wire('mutant', name)})")
    for macro in macros:
        for pin in MACRO_ALWAYS:
            name = f"{macro}.{pin}"
            terms.append(f"({wire('golden', name)} != {wire('mutant', name)})")
        write = wire("golden", f"{macro}.wen_in")
        for pin in MACRO_ON_WRITE:
            name = f"{macro}.{pin}"
            terms.append(f"({write} && ({wire('golden', name)} != {wire('mutant', name)}))")
        read = wire("golden", f"{macro}.ren_in")
        for pin in MACRO_ON_READ:
            name = f"{macro}.{pin}"
            terms.append(f"({read} && ({wire('golden', name)} != {wire('mutant', name)}))")
    lines.append("  wire differ =")
    lines.append("    " + " ||\n    ".join(terms) + ";")
    lines.append("")

    # The relation between the two states
    summary = ""
    if lemma_path:
        excluded, lemmas = read_lemmas(lemma_path, registers, wire)
        equal = []
        for name, width in sorted(registers.items()):
            skip = excluded.get(name, set())
            bit = 0
            while bit < width:
                if bit in skip:
                    bit += 1
                    continue
                top = bit
                while top + 1 < width and top + 1 not in skip:
                    top += 1
                equal.append(f"({wire('golden', name)}[{top}:{bit}] == {wire('mutant', name)}[{top}:{bit}])")
                bit = top + 1
        lines.append("  wire state_equal =")
        lines.append("    " + " &&\n    ".join(equal) + ";")
        for label, expression in lemmas:
            lines.append(f"  wire lemma_{label} = {expression};")
        lines.append("  wire state_ok = state_equal" + "".join(f" && lemma_{label}" for label, _ in lemmas) + ";")
        lines.append("")
        excluded_bits = sum(len(bits) for bits in excluded.values())
        summary = (f", {len(registers)} registers as ports, {excluded_bits} bits left out of "
                   f"the equality, {len(lemmas)} lemmas")
    else:
        lines.append("  wire state_ok = 1'b1;")

    # A run counts only if it starts in reset
    lines.append("  wire in_reset = !rst_adp_n && !presetn;")
    lines.append("  reg  started_in_reset = 1'b0;")
    lines.append("  always @($global_clock)")
    lines.append("    if ($initstate) started_in_reset <= in_reset;")
    lines.append("  assign bad = (differ || !state_ok) && ($initstate ? in_reset : started_in_reset);")
    lines.append("endmodule")

    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"miter: {len(macros)} register files, {len(inputs)} inputs, {len(terms)} compared groups{summary}")


if __name__ == "__main__":
    main()
