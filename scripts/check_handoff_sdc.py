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


def code_part(line):
    """The line without its comment: a whole-line comment or a trailing ;# one."""
    stripped = line.strip()
    if stripped.startswith("#"):
        return ""
    return re.split(r";\s*#", line, maxsplit=1)[0]


def check(path):
    faults = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return ["%s: cannot be read (%s)" % (path, error.strerror)]
    if not any(code_part(line).strip() for line in lines):
        faults.append("%s: holds no command" % path)
    for number, line in enumerate(lines, 1):
        code = code_part(line)
        for pattern, what in OUTSIDE:
            if re.search(pattern, code):
                faults.append("%s:%d: %s: %s" % (path, number, what, line.strip()))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Refuse a delivered SDC that reads anything from outside")
    parser.add_argument("sdc", nargs="+")
    options = parser.parse_args()

    faults = []
    for path in options.sdc:
        found = check(path)
        faults += found
        print("%s %s" % ("FAIL" if found else "PASS", path))
    for fault in faults:
        print("FAIL " + fault)
    print("standalone sdc: %s, %d files, %d faults"
          % ("FAIL" if faults else "PASS", len(options.sdc), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
