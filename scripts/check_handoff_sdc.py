#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff_sdc.py    Delivered SDC must read nothing from outside
# ------------------------------------------------------------------------------
import argparse
import re
import sys

# Commands and words through which an SDC reaches another file, the
# environment or a helper that only the project's own sessions define. A
# command counts where a command can start, so that -source of a generated
# clock is no fault.
COMMAND = r"(^|[\[;{])\s*"
OUTSIDE = [
    (COMMAND + r"source\b", "sources a file"),
    (COMMAND + r"read_\w+", "reads a file"),
    (COMMAND + r"(open|load|exec|glob|cd)\b", "opens a file or a program"),
    (COMMAND + r"file\s+\w+", "works on a file path"),
    (COMMAND + r"info\s+script\b", "looks up its own location"),
    (COMMAND + r"package\s+require\b", "loads a package"),
    (r"\benv\(", "reads the environment"),
    (r"\b(at_mean_arrival|mean_clock_arrival)\b", "calls the sign-off helper"),
    (r"(^|[\s\"{\[])(/|~/|\.\./)[\w.]", "names a path outside the hand-off"),
]

# A mode's file holds numbers only. The top's lines are a template that the
# top completes with its instance names, so they may read variables. Netlist
# names can hold a '$', which Tcl leaves alone inside braces.
VARIABLE = re.compile(r"(?<!\\)\$(\{|::|\w)")

ADP_PERIOD = re.compile(r"^\s*create_clock\b.*-name\s+clk_adp\b.*-period\s+([-\d.eE+]+)"
                        r"|^\s*create_clock\b.*-period\s+([-\d.eE+]+).*-name\s+clk_adp\b")


def code_part(line):
    """The line without its comment: a whole-line comment or a trailing ;# one."""
    stripped = line.strip()
    if stripped.startswith("#"):
        return ""
    return re.split(r";\s*#", line, maxsplit=1)[0]


def outside_braces(code):
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "{}", code)
        if stripped == code:
            return code
        code = stripped


def check(path, patterns, numbers_only, grade=None):
    """Faults of one file, and how many clk_adp definitions it holds. grade is
    (name, period) where the file belongs to a speed grade."""
    faults = []
    defined = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return ["%s: cannot be read (%s)" % (path, error.strerror)], 0
    if not any(code_part(line).strip() for line in lines):
        faults.append("%s: holds no command" % path)
    for number, line in enumerate(lines, 1):
        code = code_part(line)
        for pattern, what in patterns:
            if re.search(pattern, code):
                faults.append("%s:%d: %s: %s" % (path, number, what, line.strip()))
        if numbers_only and VARIABLE.search(outside_braces(code)):
            faults.append("%s:%d: reads a variable: %s" % (path, number, line.strip()))
        match = ADP_PERIOD.search(code)
        if match and grade:
            defined += 1
            period = float(match.group(1) or match.group(2))
            if abs(period - grade[1]) > 0.05:
                faults.append("%s:%d: clk_adp has %.1f ps, grade %s has %.1f ps"
                              % (path, number, period, grade[0], grade[1]))
    return faults, defined


def main():
    parser = argparse.ArgumentParser(description="Refuse a delivered SDC that reads anything from outside")
    parser.add_argument("sdc", nargs="*", help="a mode's delivered file")
    parser.add_argument("--top-lines", action="append", default=[], help="the top's lines, which may read variables")
    parser.add_argument("--grade", help="speed grade of the mode files, the clk_adp frequency in MHz")
    options = parser.parse_args()
    if not options.sdc and not options.top_lines:
        parser.error("no file to check")

    # The grade is the clk_adp frequency in MHz, so its period is known
    # without the project's SDC
    grade = (options.grade, round(1e6 / float(options.grade), 1)) if options.grade else None

    faults = []
    defined = 0
    for path, mode_file in [(path, True) for path in options.sdc] + [(path, False) for path in options.top_lines]:
        found, count = check(path, OUTSIDE, mode_file, grade if mode_file else None)
        faults += found
        defined += count
        print("%s %s" % ("FAIL" if found else "PASS", path))
    if grade:
        if defined:
            print("grade %s: clk_adp defined %d times, %.1f ps expected" % (grade[0], defined, grade[1]))
        else:
            faults.append("grade %s: no file defines clk_adp, so the grade's period is unchecked" % grade[0])
    for fault in faults:
        print("FAIL " + fault)
    count = len(options.sdc) + len(options.top_lines)
    print("standalone sdc: %s%s, %d files, %d faults"
          % ("FAIL" if faults else "PASS", " at grade %s" % grade[0] if grade else "", count, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
