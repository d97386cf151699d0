#!/usr/bin/env python3
# ============================================================================
# equiv_job.py -- eqcheck job file and inputs for one netlist
# ============================================================================
"""Prepare an eqcheck run: copy the netlist without the scan outputs and the
synthesis stages below the run folder, and write job.yaml beside them."""

import argparse
import os
import re
import shutil


def strip_ports(text, top, ports):
    """Turn the named output ports of module top into plain wires."""
    start = re.search(r"^module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit("equiv_job: module %s not found" % top)
    end = text.index(");", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        raise SystemExit("equiv_job: ports %s not all in %s" % (ports, top))
    text = text[:start.end()] + ", ".join(kept) + text[end:]
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit("equiv_job: no output declaration of %s" % port)
    return text[:end] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    run_dir = os.path.realpath(args.run_dir)
    inputs = os.path.join(run_dir, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as source:
        netlist = source.read()
    if args.remove_port:
        netlist = strip_ports(netlist, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    stages = os.path.join(inputs, "stages")
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(os.path.realpath(args.stages), stages)

    constants = ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in args.constant)
    clocks = ", ".join("'%s'" % clock for clock in args.clock)
    libs = ", ".join("'%s'" % os.path.realpath(lib) for lib in args.lib)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % clocks,
        "hints: ['in/stages']",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        lines.append("constants: {%s}" % constants)
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(run_dir, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
