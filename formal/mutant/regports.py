#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# regports.py    Register outputs of a flattened design as named ports
# ------------------------------------------------------------------------------
r"""Rename the register outputs that Yosys's expose -dff made into ports, so
that the miter can compare the state of both designs and state its lemmas.

    regports.py public DESIGN.il
    regports.py ports BEFORE.il EXPOSED.il

public gives the registered read address of each memory that Yosys mapped
($\NAME$rdreg[N]$q) the public name NAME.rdreg_N, since expose -dff passes
over registers without a public name; it runs before expose -dff.

ports rewrites EXPOSED.il in place. Every output port that BEFORE.il lacks is a
register and becomes reg__NAME, with each character outside [A-Za-z0-9_] of
its flattened name turned into _. Two registers that would get the same port
name stop the run.
"""

import re
import sys

PORT = re.compile(r"^\s*wire (?:width \d+ )?(?:input|output|inout) \d+ (\S+)$")


def port_name(name):
    return "reg__" + re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


def ports(lines):
    return {match.group(1) for match in map(PORT.match, lines) if match}


READ_ADDRESS = re.compile(r"^\$\\(\S+)\$rdreg\[(\d+)\]\$q$")


def public(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    renamed = {}
    for line in lines:
        for token in line.split(" "):
            match = READ_ADDRESS.match(token)
            if match:
                renamed[token] = f"\\{match.group(1)}.rdreg_{match.group(2)}"
    out = [" ".join(renamed.get(token, token) for token in line.split(" ")) for line in lines]
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"regports: {len(renamed)} memory read addresses named")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "public":
        public(sys.argv[2])
        return
    if len(sys.argv) != 4 or sys.argv[1] != "ports":
        raise SystemExit(__doc__)
    with open(sys.argv[2]) as handle:
        before = ports(handle.read().splitlines())
    with open(sys.argv[3]) as handle:
        lines = handle.read().splitlines()
    added = sorted(ports(lines) - before)
    if not added:
        raise SystemExit("regports.py: no register became a port")
    renamed = {}
    for name in added:
        new = "\\" + port_name(name)
        if new in renamed.values():
            raise SystemExit(f"regports.py: two registers map to {new}")
        renamed[name] = new
    out = []
    for line in lines:
        if "\\" in line:
            line = " ".join(renamed.get(token, token) for token in line.split(" "))
        out.append(line)
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"regports: {len(renamed)} registers as ports")


if __name__ == "__main__":
    main()
