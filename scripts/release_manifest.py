#!/usr/bin/env python3
"""Release record: one row for each hand-off file, with the checks that cover it."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

# Hand-off files and the checks that cover them; "own:" marks the project's own checks.
# The layout's files serve both speed grades; each grade has its own timing views and
# constraints in a folder of its own, judged by that grade's runs.
FILES = [
    ("ulverston_crf.gds", "Layout", ["drc", "lvs"]),
    ("ulverston_crf.lef", "Abstract: outline, pins, obstructions", ["rebuilt"]),
    ("ulverston_crf.v", "Final netlist", ["equiv", "rtl", "gatesim", "structure"]),
    ("ulverston_crf_scan_chains.tsv", "Scan chain list", ["own:scan-shift"]),
    ("ulverston_crf_spare_cells.tsv", "Spare cell list", ["rebuilt", "own:spare-cells"]),
]
GRADE_FILES = [
    ("ulverston_crf_slow.lib", "Timing model at SS", ["rebuilt", "own:liberty-check"]),
    ("ulverston_crf_fast.lib", "Timing model at FF", ["rebuilt", "own:liberty-check"]),
    ("ulverston_crf_slow.spef", "Parasitics, SS", ["own:liberty-check"]),
    ("ulverston_crf_fast.spef", "Parasitics, FF (the same extraction)", ["own:liberty-check"]),
    ("ulverston_crf_func_slow.sdc", "Constraints, func at SS", ["rebuilt", "own:handoff-sdc-check"]),
    ("ulverston_crf_func_fast.sdc", "Constraints, func at FF", ["rebuilt", "own:handoff-sdc-check"]),
    ("ulverston_crf_shift_slow.sdc", "Constraints, shift at SS", ["rebuilt", "own:handoff-sdc-check"]),
    ("ulverston_crf_shift_fast.sdc", "Constraints, shift at FF", ["rebuilt", "own:handoff-sdc-check"]),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def gds_date(path):
    """Date of every GDS header, as flow/gds_date.py reads it back."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "gds_date.py")
    result = subprocess.run([sys.executable, script, "--check", path], capture_output=True, text=True)
    if result.returncode != 0 or " dated " not in result.stdout:
        sys.exit(f"release_manifest.py: the GDS does not carry the flow's fixed date\n"
                 f"{result.stdout}{result.stderr}".rstrip())
    return result.stdout.strip().rsplit(" dated ", 1)[1]


def check_results(report, own_passed, grade, own_failed=()):
    """Results of one grade's runs; an own check passed or failed for every grade or for this one."""
    results = {}
    for name, check in report["checks"].items():
        results[name] = check["status"].upper()
    for names, state in ((own_passed, "PASS"), (own_failed, "FAIL")):
        for name in names:
            check, _, at = name.partition("@")
            if not at or at == grade:
                results["own:" + check] = state
    results["release"] = report["verdict"]
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--grade", action="append", required=True,
                        help="NAME:FOLDER:REPORT of a speed grade: its views' folder under --views and the "
                             "report.json of its release run, a whole sign-off with the release bars")
    parser.add_argument("--passed", action="append", default=[],
                        help="own check that passed in this make run, CHECK or CHECK@GRADE")
    parser.add_argument("--failed", action="append", default=[],
                        help="own check that failed in this make run, CHECK or CHECK@GRADE")
    parser.add_argument("--note", default="", help="a paragraph on how this record was made, where it differs")
    parser.add_argument("--title", default="Ulverston-CRF release files")
    parser.add_argument("--made-by", default="``make views``", help="the make target that builds the views")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read each grade's sign-off reports
    grades = []
    for entry in args.grade:
        fields = entry.split(":")
        if len(fields) != 3:
            sys.exit(f"release_manifest.py: --grade {entry} is not NAME:FOLDER:REPORT")
        name, folder, report_path = fields
        with open(report_path) as stream:
            report = json.load(stream)
        if report.get("release") is not True:
            sys.exit(f"release_manifest.py: {report_path} is not a release run")
        grades.append((name, folder, report, check_results(report, args.passed, name, args.failed)))
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True, check=True).stdout.strip()
    if dirty:
        sys.exit("release_manifest.py: the checkout has uncommitted changes, so no commit names the build")

    # One row for each file, failing on a missing file or an unjudged check
    rows = []
    failed = []
    entries = [(name, content, checks, [(grade[0], grade[3]) for grade in grades]) for name, content, checks in FILES]
    for grade_name, folder, _, results in grades:
        entries += [(os.path.join(folder, name), f"{content}, {grade_name} grade", checks, [(grade_name, results)])
                    for name, content, checks in GRADE_FILES]
    for name, content, checks, judged_by in entries:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            sys.exit(f"release_manifest.py: missing hand-off file {path}")
        size = os.path.getsize(path)
        states = []
        for check in checks:
            for grade_name, results in judged_by:
                state = results.get(check)
                if state is None:
                    sys.exit(f"release_manifest.py: no result for check {check} of {name} in the {grade_name} grade")
                if state != "PASS":
                    failed.append(f"{name}: {check} {state} in the {grade_name} grade")
                states.append(f"{check.replace('own:', 'make ')} {state} ({grade_name})")
        rows.append((name, content, f"{size:,}", digest(path), "; ".join(states)))
        print(f"release: {name} {size} bytes, " + ", ".join(states))

    # Fixed date of the GDS
    date = gds_date(os.path.join(args.views, FILES[0][0]))
    print(f"release: {FILES[0][0]} dated {date} in every header")

    # Write the record
    title = args.title
    verdicts = " and ".join(f"SIGNOFF {grade[2]['verdict']} in the {grade[0]} grade's release run" for grade in grades)
    lines = [
        ".. Generated by scripts/release_manifest.py (make release); do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"The files below were built from commit {commit} by the make release run that wrote this"
        if not args.note else f"The files below were built from commit {commit} by a make release run (see below",
        f"record. Each grade's release run is a whole sign-off with the release bars, and the"
        if not args.note else f"for this record). Each grade's release run is a whole sign-off with the release bars, and the",
        f"verdicts were {verdicts}.",
        f"Each file is in {os.path.relpath(args.views)} after {args.made_by}. A check named ``make`` is one",
        "of the project's own, with its result in the same make run.",
        "",
    ] + ([args.note, ""] if args.note else []) + [
        f"The GDS carries the fixed date {date} in its library and structure headers",
        "in place of the build time, so a rebuild of the same layout gives the same SHA-256.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 24 22 12 30 30",
        "",
        "   * - File",
        "     - Content",
        "     - Bytes",
        "     - SHA-256",
        "     - Checks and results",
    ]
    for name, content, size, sha, states in rows:
        lines += [f"   * - {name}", f"     - {content}", f"     - {size}", f"     - ``{sha}``", f"     - {states}"]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"release: wrote {args.output}")
    if failed:
        for item in failed:
            print(f"FAIL: {item}")
        sys.exit(1)


if __name__ == "__main__":
    main()
