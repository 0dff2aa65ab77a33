#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_fill.py    Bad ECO fill layouts made from a good ECO DEF
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys


def recount(text, delta):
    return re.sub(r"^COMPONENTS (\d+) ;", lambda match: "COMPONENTS %d ;" % (int(match.group(1)) + delta),
                  text, count=1, flags=re.M)


def fill_lines(text):
    return list(re.finditer(r"^    - (FILLER\S*) (FILLER\S+) \+ SOURCE DIST \+ PLACED \( (\d+) (\d+) \) (\S+) ;\n",
                            text, re.M))


def drop_fill(text):
    """One filler cell of the ECO layout taken out, leaving a gap in its row."""
    lines = fill_lines(text)
    if not lines:
        raise ValueError("the layout holds no filler cell")
    line = lines[len(lines) // 2]
    return recount(text[:line.start()] + text[line.end():], -1)


def fill_over_cell(text, cell):
    """A filler cell added on the site of a start cell."""
    place = re.search(r"^    - %s (\S+) .*?PLACED \( (\d+) (\d+) \) (\S+) ;\n" % re.escape(cell), text, re.M)
    if not place:
        raise ValueError("cell %s is not placed in the layout" % cell)
    line = "    - FILLER_case_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( %s %s ) %s ;\n" % place.group(2, 3, 4)
    return recount(text[:place.end()] + line + text[place.end():], 1)


def main():
    parser = argparse.ArgumentParser(description="Bad ECO fill layouts made from a good ECO DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="u_trace_fifo.drop_mode$_SDFFE_PP0P_",
                        help="a start cell whose site the added filler cell takes")
    options = parser.parse_args()

    text = open(options.layout).read()
    os.makedirs(options.out, exist_ok=True)
    cases = {
        "fill_dropped.def":   drop_fill(text),
        "fill_over_cell.def": fill_over_cell(text, options.cell),
    }
    for name, bad in cases.items():
        with open(os.path.join(options.out, name), "w") as layout:
            layout.write(bad)
        print("wrote %s" % os.path.join(options.out, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
