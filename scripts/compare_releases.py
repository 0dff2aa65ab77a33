#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_releases.py    Abstract port slack of two releases
# ------------------------------------------------------------------------------
import argparse
import sys

from compare_ports import GROUPS, members, read_table, rst_table

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="port table of the earlier release's abstract")
parser.add_argument("--after", required=True, help="port table of the later release's abstract")
parser.add_argument("--labels", nargs=2, default=["before", "after"])
parser.add_argument("--tolerance-ps", type=float, default=5.0)
options = parser.parse_args()

before = read_table(options.before)
after = read_table(options.after)
failures = []
if set(before) != set(after):
    failures.append("the abstracts time different ports: %d only before, %d only after"
                    % (len(set(before) - set(after)), len(set(after) - set(before))))

# Worst slack of each group in each release, and the largest change of one port
rows = []
largest = 0.0
for label, patterns in GROUPS:
    ports = [port for port in members(before, patterns) if port in after]
    if not ports:
        failures.append("no port of group %s" % label)
        continue
    for index, check in ((0, "setup"), (1, "hold")):
        worst_before = min(before[port][index] for port in ports)
        worst_after = min(after[port][index] for port in ports)
        change = max(abs(after[port][index] - before[port][index]) for port in ports)
        largest = max(largest, change)
        rows.append((label, check, len(ports), "%+.1f" % worst_before, "%+.1f" % worst_after,
                     "%+.1f" % (worst_after - worst_before), "%.1f" % change))

header = ("Ports", "Check", "Bits", options.labels[0], options.labels[1], "Worst change", "Largest port change")
print("\n".join(rst_table(header, rows)))
if largest > options.tolerance_ps:
    failures.append("a port's slack changed by %.1f ps, above %.1f ps" % (largest, options.tolerance_ps))
for failure in failures:
    print("FAIL release ports: " + failure)
print("%s release ports: largest change %.1f ps, tolerance %.1f ps"
      % ("FAIL" if failures else "PASS", largest, options.tolerance_ps))
sys.exit(1 if failures else 0)
