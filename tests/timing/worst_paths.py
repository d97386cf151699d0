#!/usr/bin/env python3
# ============================================================================
# worst_paths.py -- worst setup and hold paths of a sign-off run
# ============================================================================
"""List the worst paths of a sign-off run's timing reports.

Reads RUN/timing/MODE/CORNER/{setup,hold}.rpt, takes every path with its
start point, end point, path group and slack, and prints the worst ones
as a table in picoseconds for the run records."""

import argparse
import os
import re
import sys


def read_paths(path):
    if not os.path.isfile(path):
        sys.exit("worst_paths: %s is missing" % path)
    paths = []
    start = end = group = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].split("(")[0].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].split("(")[0].strip()
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if None in (start, end, group):
                    sys.exit("worst_paths: a slack without its path in %s" % path)
                paths.append((float(match.group(1)) * 1000.0, start, end, group))
                start = end = group = None
    if not paths:
        sys.exit("worst_paths: no path in %s" % path)
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    for check, corner in (("setup", "SS"), ("hold", "FF")):
        report = os.path.join(args.run, "timing", args.mode, corner, check + ".rpt")
        paths = read_paths(report)
        print("%s, %s, mode %s, from %s" % (check, corner, args.mode, report))
        print("%10s  %-12s  %-60s  %s" % ("slack ps", "group", "start", "end"))
        for slack, start, end, group in paths[:args.count]:
            print("%10.1f  %-12s  %-60s  %s" % (slack, group, start, end))
        print()


if __name__ == "__main__":
    main()
