#!/usr/bin/env python3
# ============================================================================
# model_against_flat.py -- partition models against flat timing, like paths
# ============================================================================
"""Compare the top timed on the partition models with flat timing of both
netlists on the same paths across the partition boundary."""

import argparse
import os
import re
import sys

VIEWS = ("model", "flat")
CHECKS = ("setup", "hold")
CLASSES = ("into", "out", "between", "port_in", "port_out")
LOG_NAMES = {"model": "models_%s.log", "flat": "flat_%s.log"}
SLACK = re.compile(r"^-?\d+(\.\d+)?$")


class Failures(list):
    def add(self, message):
        self.append(message)
        print("FAIL model-against-flat: %s" % message)


def read_log(path, view, corner, failures):
    """Paths of one view's log as {(check, class, from, to): {source: slack}},
    the classes it reported, and whether it timed the other view's list."""
    paths = {}
    reported = set()
    listed = False
    budgets = {}
    if not os.path.isfile(path):
        failures.add("no log %s" % path)
        return paths, reported, listed, budgets
    for number, line in enumerate(open(path, errors="replace"), 1):
        fields = line.split()
        where = "%s line %d" % (path, number)
        if line.startswith("BUDGET "):
            if len(fields) == 5 and fields[1:3] == [view, corner] and SLACK.match(fields[4]):
                budgets[fields[3]] = float(fields[4])
            else:
                failures.add("%s: unreadable budget line" % where)
            continue
        if not line.startswith("BOUNDARY "):
            continue
        if fields[1:4] == [view, corner, "listed"]:
            listed = len(fields) >= 5 and fields[4].isdigit()
            if not listed:
                failures.add("%s: unreadable list count" % where)
            continue
        if len(fields) not in (7, 11) or fields[1:3] != [view, corner] or fields[3] not in CHECKS \
                or fields[4] not in CLASSES or fields[5] not in ("own", "listed"):
            failures.add("%s: unreadable line" % where)
            continue
        check, path_class, source, slack = fields[3:7]
        if len(fields) == 7:
            if source != "own" or slack != "none":
                failures.add("%s: unreadable line" % where)
            else:
                reported.add((check, path_class))
            continue
        if "?" in fields[7:9]:
            failures.add("%s: path without both ends" % where)
            continue
        if slack != "none" and not SLACK.match(slack):
            failures.add("%s: slack %r is no number" % (where, slack))
            continue
        if source == "own":
            reported.add((check, path_class))
        key = (check, path_class, fields[7], fields[8])
        value = None if slack == "none" else float(slack)
        paths.setdefault(key, {})[source] = value
    for check in CHECKS:
        for path_class in CLASSES:
            if (check, path_class) not in reported:
                failures.add("%s: no %s %s paths reported" % (path, check, path_class))
    if "core_clk" not in budgets:
        failures.add("%s: no mean clock arrival of the port budgets" % path)
    return paths, reported, listed, budgets


def worst(values):
    numbers = [value for value in values if value is not None]
    return min(numbers) if numbers else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flat/models", help="folder of the session logs")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    failures = Failures()
    rows = []
    budgets = {}
    for corner in args.corners:
        logs = {}
        for view in VIEWS:
            path = os.path.join(args.build, LOG_NAMES[view] % corner)
            logs[view] = read_log(path, view, corner, failures)
            budgets[corner, view] = logs[view][3].get("core_clk")
            if not logs[view][2] and os.path.isfile(path):
                failures.add("%s: the other view's paths were not timed" % path)

        # Every path that either view lists as its own must be timed in both.
        if not all(os.path.isfile(os.path.join(args.build, LOG_NAMES[view] % corner)) for view in VIEWS):
            continue
        keys = set()
        for view in VIEWS:
            keys.update(key for key, sources in logs[view][0].items() if "own" in sources)
        for key in sorted(keys):
            slacks = {}
            for view in VIEWS:
                sources = logs[view][0].get(key, {})
                slacks[view] = worst(sources.values())
                if slacks[view] is None:
                    failures.add("%s %s %s %s -> %s: no path in %s timing" % ((corner,) + key + (view,)))
            if None not in slacks.values():
                rows.append((corner,) + key + (slacks["model"], slacks["flat"]))

    # Paths
    print("Partition models against flat timing, functional mode, like paths (ps)")
    print("%-6s %-5s %-8s %8s %8s %10s  %s" % ("corner", "check", "class", "models", "flat", "difference", "path"))
    for corner, check, path_class, start, end, model, flat in rows:
        print("%-6s %-5s %-8s %8.1f %8.1f %+10.1f  %s -> %s" % (
            corner, check, path_class, model, flat, model - flat + 0.0, start, end))

    # Classes
    print()
    print("Difference = models minus flat; positive means the models are optimistic.")
    print("%-6s %-5s %-8s %5s %12s %10s %14s %14s" % (
        "corner", "check", "class", "paths", "worst models", "worst flat", "smallest diff.", "largest diff."))
    for corner in args.corners:
        for check in CHECKS:
            for path_class in CLASSES:
                group = [row for row in rows if row[:3] == (corner, check, path_class)]
                if not group:
                    print("%-6s %-5s %-8s %5d %12s %10s %14s %14s" % (
                        corner, check, path_class, 0, "-", "-", "-", "-"))
                    continue
                differences = [model - flat for *_, model, flat in group]
                print("%-6s %-5s %-8s %5d %12.1f %10.1f %+14.1f %+14.1f" % (
                    corner, check, path_class, len(group), min(row[5] for row in group),
                    min(row[6] for row in group), min(differences) + 0.0, max(differences) + 0.0))

    # Port budgets
    print()
    print("The port classes count their budgets from the mean core_clk arrival of each view:")
    for corner in args.corners:
        model, flat = budgets.get((corner, "model")), budgets.get((corner, "flat"))
        if model is not None and flat is not None:
            print("%-6s models %.1f ps, flat %.1f ps, difference %+.1f ps" % (corner, model, flat, model - flat))

    if failures:
        print("FAIL model-against-flat: %d faults" % len(failures))
        sys.exit(1)
    print("PASS model-against-flat: %d paths timed in both views" % len(rows))


if __name__ == "__main__":
    main()
