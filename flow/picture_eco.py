#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# picture_eco.py    Floorplan picture with the ECO's cells marked
# ------------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402

# Marked cells come ahead of the units, so that their names win
MARKS = [
    ("ECO logic, exclude rules", 0xff00ff, ("eco_f", "eco_apb", "eco_excl", "eco_param",
                                            "u_apb_registers.master_exclude", "u_rule_table.rule_exclude",
                                            "gen_direction[*].u_slot_filter.slot_excluded")),
    ("ECO hold cells",           0x00b0f0, ("eco_hold_",)),
    ("spare cell groups",        0x000000, ("spare_",)),
]
RELEASE_UNITS = picture.UNITS
release_assign = picture.assign_units
release_box = picture.box_of

# Marked cells are drawn larger than they are, so that a single cell shows
GROW_UM = {0: 0.6, 1: 0.6, 2: 1.5}
grown = {}


def box_of(component, masters):
    box = release_box(component, masters)
    return box.enlarged(grown[id(component)], grown[id(component)]) if id(component) in grown else box


# Units as the release's picture gives them, so that no release cell takes a
# mark through a net that it shares with an ECO cell; then the marks by name
def assign_units(components, nets, masters):
    picture.UNITS = RELEASE_UNITS
    units = release_assign(components, nets, masters)
    picture.UNITS = MARKS + RELEASE_UNITS
    marked = 0
    for name in units:
        mark = picture.unit_of(name)
        if mark is not None and mark < len(MARKS):
            units[name] = mark
            grown[id(components[name])] = GROW_UM[mark]
            marked += 1
        else:
            units[name] += len(MARKS)
    print("picture: %d cells marked as ECO cells or spares" % marked)
    return units


picture.UNITS = MARKS + RELEASE_UNITS
picture.assign_units = assign_units
picture.box_of = box_of

if __name__ == "__main__":
    sys.exit(picture.main())
