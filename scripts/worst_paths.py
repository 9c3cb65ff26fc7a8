#!/usr/bin/env python3
"""Worst setup and hold paths by mode and corner, from a sign-off run's report."""

import argparse
import json
import re
import sys

ITEM = re.compile(r"^(-?[\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--title", default="Worst paths")
    parser.add_argument("-o", "--output", help="reStructuredText table; default: print it")
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        sys.exit(f"worst_paths.py: {args.report} has no slack items")

    rows = []
    for item in slack["items"]:
        check, _, scene = item["name"].partition("/")
        if check not in ("setup", "hold"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            sys.exit(f"worst_paths.py: unparsed slack item {item['name']}: {item.get('text')!r}")
        mode, _, corner = scene.partition("/")
        value, start, end = match.groups()
        rows.append((mode, corner, check, f"{float(value) * 1000:+.1f}", start, end, item["status"]))
    if len(rows) < 4:
        sys.exit(f"worst_paths.py: only {len(rows)} setup and hold items in {args.report}")

    header = ("Mode", "Corner", "Check", "Slack (ps)", "Start", "End")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(6)]
    rule = " ".join("=" * width for width in widths)
    lines = [args.title, "-" * len(args.title), "", rule,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"``{text}``".ljust(width + 4) if index >= 4 else str(text).ljust(width + 4)
                              for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    widths = [width + 4 for width in widths]
    rule = " ".join("=" * width for width in widths)
    lines[3] = lines[5] = rule
    lines[4] = " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip()
    lines.append(rule)
    failing = [row for row in rows if row[6] != "pass"]
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
        print(f"worst_paths.py: wrote {args.output}, {len(rows)} paths")
    else:
        print(text, end="")
    if failing:
        sys.exit(f"worst_paths.py: {len(failing)} of the paths fail")


if __name__ == "__main__":
    main()
