#!/usr/bin/env python3
# ============================================================================
# ir_instances.py -- drop of every partition instance at a raised load
# ============================================================================
"""Add the top's drop at each partition instance's supply pins to the
partition's own worst drop, scale the sum to the raised load, and hold it to
the limit. The top's own worst drop is scaled and held to the same limit.

Both runs give NET.voltage.csv with one row a pin (Instance, Terminal, Layer,
X location, Y location, Voltage). Static drop is linear in the load current,
so a drop at the virus power times the load factor is the drop at that load."""

import argparse
import csv
import os
import sys

RAILS = (("VDD", False), ("VSS", True))
COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")


class InputError(Exception):
    pass


def read_pins(path, supply, ground):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    pins = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise InputError("%s has no column %s" % (path, ", ".join(missing)))
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                raise InputError("%s line %d not understood" % (path, reader.line_num))
            if not 0.0 <= volts <= supply:
                raise InputError("%s line %d: %g V lies outside 0 to %g V" % (path, reader.line_num, volts, supply))
            drop = volts if ground else supply - volts
            pins.append((drop, row["Instance"].replace("\\", ""), row["Terminal"], x, y))
    if not pins:
        raise InputError("%s holds no pin" % path)
    return pins


def describe(pin):
    return "%s (%.2f, %.2f)" % (pin[1], pin[3], pin[4])


def judge(args):
    rows = []
    for net, ground in RAILS:
        top = read_pins(os.path.join(args.top_run, "ir", net + ".voltage.csv"), args.supply, ground)
        partition = read_pins(os.path.join(args.partition_run, "ir", net + ".voltage.csv"), args.supply, ground)
        own = max(partition)

        # The top's analysis joins all supply pins of a hardened instance in
        # one node, so each instance and rail has a single row there.
        for instance in args.instances:
            pins = [pin for pin in top if pin[1] == instance and pin[2] == net]
            if not pins:
                raise InputError("no %s pin of %s in the top's %s.voltage.csv" % (net, instance, net))
            at_pins = max(pins)
            rows.append({
                "name": instance, "net": net, "top": at_pins[0], "own": own[0],
                "detail": "%.2f mV from the top at its %s pins (%d rows) + %.2f mV own at %s" % (
                    at_pins[0] * 1e3, net, len(pins), own[0] * 1e3, describe(own)),
            })

        worst = max(top)
        rows.append({
            "name": "top", "net": net, "top": worst[0], "own": None,
            "detail": "%.2f mV at %s" % (worst[0] * 1e3, describe(worst)),
        })

    for row in rows:
        row["sum"] = row["top"] + (row["own"] or 0.0)
        row["load"] = row["sum"] * args.load_factor
        row["pct"] = 100.0 * row["load"] / args.supply
        row["pass"] = row["pct"] <= args.limit_pct
    return rows


def report(rows, args):
    for row in rows:
        print("%s ir-instances %s %s: %.2f mV (%.3f%%) = %.2f x (%s), limit %.1f%%" % (
            "PASS" if row["pass"] else "FAIL", row["name"], row["net"], row["load"] * 1e3, row["pct"],
            args.load_factor, row["detail"], args.limit_pct))

    print()
    header = ("instance", "rail", "top mV", "own mV", "sum mV", "x%.2f mV" % args.load_factor, "drop %", "limit %", "result")
    print("%-14s %-4s %8s %8s %8s %9s %7s %7s  %s" % header)
    for row in rows:
        own = "-" if row["own"] is None else "%.2f" % (row["own"] * 1e3)
        print("%-14s %-4s %8.2f %8s %8.2f %9.2f %7.3f %7.1f  %s" % (
            row["name"], row["net"], row["top"] * 1e3, own, row["sum"] * 1e3, row["load"] * 1e3,
            row["pct"], args.limit_pct, "pass" if row["pass"] else "FAIL"))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--partition-run", required=True, help="sign-off run folder of the partition")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--load-factor", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        rows = judge(args)
    except (InputError, OSError) as error:
        print("FAIL ir-instances: %s" % error)
        return 2

    report(rows, args)
    failed = [row for row in rows if not row["pass"]]
    worst = max(rows, key=lambda row: row["pct"])
    print("%s ir-instances: %d of %d within %.1f%% at %.2f times the run's power, worst %s %s %.3f%%" % (
        "FAIL" if failed else "PASS", len(rows) - len(failed), len(rows), args.limit_pct,
        args.load_factor, worst["name"], worst["net"], worst["pct"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
