#!/usr/bin/env python3
# ============================================================================
# model_against_flat.py -- top slack on partition models against flat
# ============================================================================
"""Print the top's worst setup and hold slack, timed on the partition models,
beside the flat timing of both netlists, for each corner."""

import argparse
import os
import re
import sys

SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.M)
PATH_ENDS = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+)", re.M | re.S)


def fail(message):
    sys.exit("model_against_flat: %s" % message)


def top_worst(report):
    """Worst slack in a report of the top's final timing, with its path ends."""
    if not os.path.isfile(report):
        fail("no report %s" % report)
    text = open(report).read()
    worst = None
    start = 0
    for match in SLACK_LINE.finditer(text):
        slack = float(match.group(1))
        if worst is None or slack < worst[0]:
            ends = PATH_ENDS.findall(text, start, match.start())
            worst = (slack, ends[-1] if ends else ("?", "?"))
        start = match.end()
    if worst is None:
        fail("no slack in %s" % report)
    return worst


def flat_worst(log, corner, mode, check):
    if not os.path.isfile(log):
        fail("no flat timing log %s, run make check-flat" % log)
    pattern = r"^(?:PASS|FAIL) flat %s/%s %s: worst slack (-?[\d.]+) ps" % (corner, mode, check)
    match = re.search(pattern, open(log).read(), re.M)
    if not match:
        fail("no %s slack in %s" % (check, log))
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-build", default="build/wdec_top")
    parser.add_argument("--flat-build", default="build/flat")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--mode", default="func", help="mode of the top's final reports")
    args = parser.parse_args()

    # A flat run older than the top's layout would compare two different designs.
    layout = os.path.join(args.top_build, "final.spef")
    if not os.path.isfile(layout):
        fail("no top parasitics %s" % layout)

    rows = []
    for corner in args.corners:
        log = os.path.join(args.flat_build, "%s_%s.log" % (corner, args.mode))
        for check in ("setup", "hold"):
            report = os.path.join(args.top_build, "final_%s_%s.rpt" % (check, corner))
            top_slack, (start, end) = top_worst(report)
            flat_slack = flat_worst(log, corner, args.mode, check)
            rows.append((corner, check, top_slack, flat_slack, start, end))
        if os.path.getmtime(log) < os.path.getmtime(layout):
            fail("%s is older than %s, run make check-flat again" % (log, layout))

    print("Top on partition models against flat timing, %s mode (ps)" % args.mode)
    print("%-6s  %-5s  %8s  %8s  %10s  %s" % ("corner", "check", "models", "flat", "difference", "worst path on models"))
    for corner, check, top_slack, flat_slack, start, end in rows:
        print("%-6s  %-5s  %8.1f  %8.1f  %+10.1f  %s -> %s" % (
            corner, check, top_slack, flat_slack, round(top_slack - flat_slack, 1) + 0.0, start, end))
    print("difference = models minus flat; negative means the models are pessimistic")


if __name__ == "__main__":
    main()
