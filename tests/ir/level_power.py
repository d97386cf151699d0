#!/usr/bin/env python3
# ============================================================================
# level_power.py -- power at the virus load by level
# ============================================================================
"""Split each level's power from its sign-off run into standard cells, the
macros' own Liberty power (leakage and output pins), the macros at the
figures of power.macro_mw, and hardened partitions at their own run's power.
The whole block is the top with every partition instance added."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

# A hardened block at the top counts with its own run's total
HARDENED_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def load_json(path):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    with open(path) as stream:
        return json.load(stream)


def figure(report, name, path):
    try:
        return float(report["checks"]["power"]["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        raise InputError("%s has no power figure %s" % (path, name))


def level(run, config, own_runs=None):
    path = os.path.join(run, "report.json")
    report = load_json(path)
    total = figure(report, "power_mw", path)
    macros = figure(report, "macro_power_mw", path)
    groups = sum(figure(report, name, path) for name in
                 ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))

    if not os.path.isfile(config):
        raise InputError("%s is missing" % config)
    with open(config, "rb") as stream:
        stated = tomllib.load(stream).get("power", {}).get("macro_mw", {})

    # The note rounds, so a block whose own run is at hand takes that run's figure
    hardened = {}
    for note in report["checks"]["power"].get("notes", []):
        match = HARDENED_NOTE.search(note)
        if match:
            master, counted = match.group(1), float(match.group(2))
            exact = (own_runs or {}).get(master)
            if exact is not None and abs(exact - counted) > TOLERANCE_MW:
                raise InputError("%s counts %.2f mW for each %s, its own run gives %.2f mW" % (run, counted, master, exact))
            hardened[master] = counted if exact is None else exact

    # Standard cells and macro counts
    instances = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(instances):
        raise InputError("%s is missing" % instances)
    cells = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0}
    counts = {}
    with open(instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            try:
                values = {key: float(row[key]) for key in cells}
                master = row["cell"]
            except (KeyError, TypeError, ValueError):
                raise InputError("%s line %d not understood" % (instances, reader.line_num))
            if master in stated or master in hardened:
                counts[master] = counts.get(master, 0) + 1
            else:
                for key in cells:
                    cells[key] += values[key]
    if reader.line_num < 2:
        raise InputError("%s holds no instance" % instances)
    cells = {key: value * 1e3 for key, value in cells.items()}
    cell_total = sum(cells.values())

    # Cross-checks against the run's own groups
    if abs(cell_total - groups) > TOLERANCE_MW:
        raise InputError("%s: cells add up to %.3f mW, the run's clock, sequential and combinational groups to %.3f mW"
                         % (run, cell_total, groups))
    if abs(cell_total + macros - total) > TOLERANCE_MW:
        raise InputError("%s: cells and macros add up to %.3f mW, the run's total is %.3f mW"
                         % (run, cell_total + macros, total))
    for master in stated:
        if master not in counts:
            raise InputError("%s: no instance of %s, which %s gives a figure" % (run, master, config))

    stated_mw = sum(counts[master] * float(stated[master]) for master in stated)
    hardened_mw = sum(counts.get(master, 0) * power for master, power in hardened.items())
    return {
        "cells": cells, "cell_total": cell_total, "stated": stated_mw, "hardened": hardened_mw,
        "liberty": macros - stated_mw - hardened_mw, "total": total, "counts": counts, "hardened_each": hardened,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--partition-config", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--partition-name", default="wdec_partition")
    args = parser.parse_args()

    try:
        partition = level(args.partition_run, args.partition_config)
        top = level(args.top_run, args.top_config, {args.partition_name: partition["total"]})
        instances = top["counts"].get(args.partition_name, 0)
        if not instances or args.partition_name not in top["hardened_each"]:
            raise InputError("%s: no instance of %s counted at its own run's power" % (args.top_run, args.partition_name))
    except (InputError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print("FAIL power-levels: %s" % error)
        return 2

    own = dict(top, total=top["total"] - top["hardened"], hardened=0.0)
    whole = {
        "cells": {key: top["cells"][key] + instances * partition["cells"][key] for key in top["cells"]},
        "cell_total": top["cell_total"] + instances * partition["cell_total"],
        "liberty": top["liberty"] + instances * partition["liberty"],
        "stated": top["stated"] + instances * partition["stated"],
        "total": top["total"],
    }
    rows = [("partition, each", partition), ("top, own logic", own), ("whole block", whole)]

    print("%-16s %8s %9s %9s %8s %9s %9s %9s" % (
        "level", "cells", "internal", "switching", "leakage", "macro lib", "macro fig", "total"))
    for name, values in rows:
        print("%-16s %8.2f %9.2f %9.2f %8.3f %9.2f %9.2f %9.2f" % (
            name, values["cell_total"], values["cells"]["internal_w"], values["cells"]["switching_w"],
            values["cells"]["leakage_w"], values["liberty"], values["stated"], values["total"]))
    print("power-levels: mW at the virus load; the whole block is the top's run with %d partition instances "
          "at %.2f mW each" % (instances, partition["total"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
