#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_spares_used.py    Bad spare uses made from a release 1.3 DEF
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_floorplan import SPARE_NAME, USED_LABEL, read_used_spares


def recount(text, section, delta):
    return re.sub(r"^%s (\d+) ;" % section, lambda match: "%s %d ;" % (section, int(match.group(1)) + delta),
                  text, count=1, flags=re.M)


def net_statement(text, name):
    found = re.search(r"^    - %s .*?;" % re.escape(name), text, re.M | re.S)
    if not found:
        raise ValueError("no net %s" % name)
    return found


def net_of(text, member):
    """The net that holds a member, other than a tie net."""
    position = text.index("\nNETS ")
    while True:
        position = text.find(member, position + 1)
        if position < 0:
            raise ValueError("%s is on no net besides its tie net" % member.strip())
        name = text[text.rfind("\n    - ", 0, position):].split()[1]
        if not name.endswith("_tie"):
            return name


def free_gate(text, used):
    """An unused gate of the group of the first used spare, and its first tied input."""
    group = SPARE_NAME.match(next(iter(used))).group(1)
    tie = net_statement(text, "spare_%s_tie" % group).group(0)
    for inst, pin in re.findall(r"\( (spare_%s_\S+) (\S+) \)" % group, tie):
        kind = SPARE_NAME.match(inst).group(2)
        if inst not in used and kind not in ("sdff", "tielo"):
            return group, inst, pin
    raise ValueError("group %s has no unused gate" % group)


def untie_input(text, used):
    """An unused gate's input moved from its tie net onto a net of a used spare."""
    group, inst, pin = free_gate(text, used)
    member = "( %s %s )" % (inst, pin)
    tie = net_statement(text, "spare_%s_tie" % group)
    text = text[:tie.start()] + tie.group(0).replace(" " + member, "", 1) + text[tie.end():]
    target = net_statement(text, net_of(text, "( %s " % next(iter(used))))
    head = re.match(r"[^+;]*", target.group(0)).group(0).rstrip()
    return text[:target.start()] + head + " " + member + target.group(0)[len(head):] + text[target.end():]


def drive_net(text, used):
    """An unused gate's output on a net of its own."""
    _, inst, _ = free_gate(text, used)
    end = re.search(r"^END NETS", text, re.M).start()
    text = text[:end] + "    - spare_case_net ( %s Y ) + USE SIGNAL ;\n" % inst + text[end:]
    return recount(text, "NETS", 1)


def main():
    parser = argparse.ArgumentParser(description="Bad spare uses made from a release 1.3 DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares-used", required=True, help="the list of used spares, as for the check")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    used = read_used_spares(options.spares_used)
    text = open(options.layout).read()
    os.makedirs(options.out, exist_ok=True)
    lists = open(options.spares_used).read()
    cases = {
        "spares_unlisted_input.def":  untie_input(text, used),
        "spares_unlisted_output.def": drive_net(text, used),
        "spares_unknown.rst": "%s\n\n=================\nSpare cell\n=================\nspare_g999_nand2\n"
                              "=================\n" % USED_LABEL,
        "spares_empty.rst": "%s\n\n=================\nSpare cell\n=================\n=================\n" % USED_LABEL,
        "spares_no_label.rst": lists.replace(USED_LABEL, ""),
    }
    for name, bad in cases.items():
        with open(os.path.join(options.out, name), "w") as case:
            case.write(bad)
        print("wrote %s" % os.path.join(options.out, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
