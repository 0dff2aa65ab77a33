#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_outputs.py    Turns named top outputs of a netlist into wires
# ------------------------------------------------------------------------------
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header_end = text.index(";") + 1
header = text[:header_end]
for name in names:
    header = re.sub(r"\s*,\s*\\?" + re.escape(name) + r"\b\s*(?=[,)])", "", header)
    header = re.sub(r"\(\s*\\?" + re.escape(name) + r"\b\s*,\s*", "(", header)

body = text[header_end:]
for name in names:
    body, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;", r"wire\1 " + name + ";", body)
    if count != 1:
        sys.exit(f"drop_outputs: no single output declaration of {name}")

sys.stdout.write(header + body)
