#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_manifest.py    Views of the hand-off with grade, origin and SHA-256
# ------------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

ADP_PERIOD = re.compile(r"^create_clock\b.*-name\s+clk_adp\b.*-period\s+([\d.]+)", re.M)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(("git",) + words, capture_output=True, text=True, check=True).stdout.strip()


def commit_of(sources):
    """Last commit of the sources, marked where the checkout differs from it."""
    commit = git("log", "-1", "--format=%h", "--", *sources)
    if not commit:
        return "uncommitted"
    changed = git("status", "--porcelain", "--", *sources)
    return commit + ("+changes" if changed else "")


def source_list(text):
    """SOURCE,SOURCE or @FILE, a file of one source a line."""
    if text.startswith("@"):
        return [line.strip() for line in open(text[1:]) if line.strip()]
    return text.split(",")


class Grade:
    """A speed grade with the sign-off run and report named for it."""

    def __init__(self, name, run, report):
        self.name = name
        self.run = run
        self.report = report
        self.period = None
        self.inputs = None
        self.judged_run = "none"
        self.state = ""


def read_report(grade, layout_def, failures):
    if not os.path.exists(grade.report):
        if grade.run:
            failures.append("grade %s: run %s is named, but %s does not exist" % (grade.name, grade.run, grade.report))
        grade.state = "no report at %s, so no run is named" % grade.report
        return
    try:
        report = json.load(open(grade.report))
        grade.inputs = report["inputs"]
        report_period = float(report["figures"]["period_clk_adp_ns"]) * 1000.0
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append("grade %s: no input hashes and clk_adp period in %s (%s)" % (grade.name, grade.report, error))
        return
    if not grade.run:
        failures.append("grade %s: %s exists, but no run is named for it" % (grade.name, grade.report))
        return

    # A report of the other grade's run would judge the right DEF and SDC
    # files, so the period that the run timed must be the grade's
    if abs(report_period - grade.period) > 0.05:
        failures.append("grade %s: %s timed clk_adp at %.1f ps, the grade has %.1f ps"
                        % (grade.name, grade.report, report_period, grade.period))
        return

    # By path first, since an ECO's run also hashes the DEF that it was frozen
    # against, which has the same file name
    judged = grade.inputs.get(layout_def)
    if judged is None:
        judged = {os.path.basename(name): value for name, value in grade.inputs.items()}.get(os.path.basename(layout_def))
    if judged == sha256(layout_def):
        grade.judged_run = grade.run
        grade.state = "run %s judged a DEF with the same SHA-256 (%s)" % (grade.run, grade.report)
    else:
        grade.state = "run %s judged another DEF (%s)" % (grade.run, grade.report)


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest")
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True, help="hand-off folder, which the view names count from")
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the layout behind the views")
    parser.add_argument("--layout-commit", required=True, help="commit that the layout was built from")
    parser.add_argument("--grade", nargs=3, action="append", default=[], metavar=("GRADE", "RUN", "REPORT"),
                        help="a speed grade, the sign-off run named for it (may be empty) and its report.json")
    parser.add_argument("--layout-view", action="append", default=[], help="view made from the layout, for every grade")
    parser.add_argument("--sdc-view", nargs=3, action="append", default=[], metavar=("GRADE", "VIEW", "SOURCES"),
                        help="a constraint view of one grade or 'both', and the files that it is made from "
                             "(SOURCE,SOURCE or @FILE)")
    parser.add_argument("--liberty-check", help="log of the hand-off check, whose 'liberty grades' lines are quoted")
    options = parser.parse_args()
    if not options.grade:
        parser.error("no --grade")

    failures = []
    grades = {name: Grade(name, run, report) for name, run, report in options.grade}

    # Period of each grade, from its own delivered files
    for grade_name, view, sources in options.sdc_view:
        if grade_name in grades:
            for period in ADP_PERIOD.findall(open(view).read()):
                grade = grades[grade_name]
                if grade.period is not None and abs(grade.period - float(period)) > 0.05:
                    failures.append("grade %s: %s has clk_adp at %s ps, another view at %.1f ps"
                                    % (grade_name, view, period, grade.period))
                grade.period = float(period)
        elif grade_name != "both":
            failures.append("%s: grade %s is not one of %s" % (view, grade_name, " ".join(grades)))

    for grade in grades.values():
        if grade.period is None:
            failures.append("grade %s: no delivered SDC defines clk_adp, so no report can be matched to the grade"
                            % grade.name)
        else:
            read_report(grade, options.layout_def, failures)

    liberty_lines = []
    if len(grades) > 1:
        if options.liberty_check and os.path.exists(options.liberty_check):
            liberty_lines = [line.strip() for line in open(options.liberty_check) if line.startswith("liberty grades:")]
        if not liberty_lines:
            failures.append("no 'liberty grades' lines in %s, so the Liberty views are not shown to serve every grade"
                            % options.liberty_check)

    if failures:
        for failure in failures:
            print("FAIL manifest: " + failure)
        return 1

    name = lambda path: os.path.relpath(path, options.root)
    rows = []
    layout_runs = ",".join("%s:%s" % (grade.name, grade.judged_run) for grade in grades.values())
    for view in options.layout_view:
        rows.append((name(view), "both", options.layout_commit, layout_runs, sha256(view)))

    # A constraint view counts as judged where the grade's run judged the
    # layout and hashed the view's sources as they are now. The run hashes
    # only the files that a mode lists, so a file that they source is covered
    # by the commit column alone.
    unhashed = set()
    for grade_name, view, sources in options.sdc_view:
        sources = source_list(sources)
        grade = grades.get(grade_name)
        run = "none"
        if grade and grade.judged_run != "none":
            hashed = [source for source in sources if source in grade.inputs]
            unhashed.update(set(sources) - set(hashed))
            if hashed and all(grade.inputs[source] == sha256(source) for source in hashed):
                run = grade.judged_run
        rows.append((name(view), grade_name, commit_of(sources), run, sha256(view)))

    # The release that the layout delivers, which make names
    release = os.environ.get("HANDOFF_RELEASE", "")
    if not release:
        print("FAIL manifest: HANDOFF_RELEASE names no release")
        return 1

    lines = [
        "# " + "-" * 78,
        "# MANIFEST    Hand-off views of flit_tracer",
        "# " + "-" * 78,
        "",
        "# Generated by scripts/handoff_manifest.py (make handoff). Do not edit.",
        "#",
        "# Release: %s" % release,
        "# Layout: %s, SHA-256 %s," % (options.layout_def, sha256(options.layout_def)),
        "# built from commit %s. One layout serves every speed grade." % options.layout_commit,
        "#",
    ]
    for grade in grades.values():
        lines.append("# Grade %s (clk_adp %.1f ps): %s." % (grade.name, grade.period, grade.state))
    lines += [
        "#",
        "# The views of a grade stand in the folder of its name. GDS, netlist, LEF,",
        "# SPEF and Liberty serve every grade (grade 'both'), and their run column",
        "# names the run of each grade.",
    ]
    if liberty_lines:
        lines += [
            "#",
            "# The Liberty views are written from the func SDC of grade %s. Written" % options.grade[0][0],
            "# from that of each other grade, they hold the same arcs, and every number",
            "# agrees within the tolerance:",
        ]
        lines += ["#     " + line for line in liberty_lines]
    lines += [
        "#",
        "# A constraint view is judged by its grade's run only where the run judged",
        "# the layout and hashed the mode's SDC as it is now.",
    ]
    if unhashed:
        lines.append("# The runs do not hash %s, which the" % ", ".join(sorted(unhashed)))
        lines.append("# modes source. It is covered by the commit column, and each grade's clk_adp")
        lines.append("# period is checked against its run's report.")
    lines += [
        "# Commits marked +changes differ in the checkout.",
        "",
    ]
    widths = [max(len(row[index]) for row in rows + [("view", "grade", "commit", "run", "")]) for index in range(4)]
    form = "  ".join("%%-%ds" % width for width in widths) + "  %s"
    lines.append(form % ("view", "grade", "commit", "run", "sha256"))
    lines += [form % row for row in rows]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("manifest: %d views, layout judged by %s" % (len(rows), layout_runs))
    for grade in grades.values():
        print("manifest: grade %s, %s" % (grade.name, grade.state))
    return 0


if __name__ == "__main__":
    sys.exit(main())
