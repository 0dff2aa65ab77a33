#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_spares.py    Bad spare layouts made from a good DEF
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys


def recount(text, section, delta):
    return re.sub(r"^%s (\d+) ;" % section, lambda match: "%s %d ;" % (section, int(match.group(1)) + delta),
                  text, count=1, flags=re.M)


def drop_group(text, group):
    """Every cell of the group and its tie net taken out."""
    cells = re.compile(r"^    - spare_%s_\S+ .*?;\n" % group, re.M)
    removed = len(cells.findall(text))
    text = recount(cells.sub("", text), "COMPONENTS", -removed)
    net = re.compile(r"^    - spare_%s_tie .*?;\n" % group, re.M | re.S)
    if not removed or not net.search(text):
        raise ValueError("group %s is not in the layout" % group)
    return recount(net.sub("", text, count=1), "NETS", -1)


def retie(text, group, pin, net):
    """One flop input of the group moved from its tie net to another net."""
    member = "( spare_%s_sdff_0 %s )" % (group, pin)
    tie = re.search(r"^    - spare_%s_tie .*?;" % group, text, re.M | re.S)
    target = re.search(r"^    - %s (\(.*?) \+ USE" % re.escape(net), text, re.M | re.S)
    if not tie or member not in tie.group(0) or not target:
        raise ValueError("no %s on the tie net of %s, or no net %s" % (member, group, net))
    text = text[:tie.start()] + tie.group(0).replace(member + " ", "", 1).replace(member, "", 1) + text[tie.end():]
    target = re.search(r"^    - %s (\(.*?) \+ USE" % re.escape(net), text, re.M | re.S)
    return text[:target.end(1)] + " " + member + text[target.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Bad spare layouts made from a good DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", default="g027", help="an inner group of the 8 x 6 grid")
    options = parser.parse_args()

    text = open(options.layout).read()
    os.makedirs(options.out, exist_ok=True)
    cases = {
        "spares_dropped.def": drop_group(text, options.group),
        "spares_retied.def":  retie(text, options.group, "SE", "scan_en"),
    }
    for name, bad in cases.items():
        with open(os.path.join(options.out, name), "w") as layout:
            layout.write(bad)
        print("wrote %s" % os.path.join(options.out, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
