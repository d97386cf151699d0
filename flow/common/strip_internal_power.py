#!/usr/bin/env python3
# ============================================================================
# strip_internal_power.py -- macro Liberty copies without internal power
# ============================================================================
"""Write a copy of each Liberty file with every internal_power group removed.

The macro power is added from the stated per-macro figures instead, so the
clock-pin energy of the platform views must not count twice."""

import argparse
import os
import re
import sys

GROUP = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")


def strip(text):
    """Return text without internal_power groups, and how many went."""
    pieces = []
    position = 0
    removed = 0
    while True:
        match = GROUP.search(text, position)
        if not match:
            pieces.append(text[position:])
            return "".join(pieces), removed
        start = text.rfind("\n", 0, match.start()) + 1
        if text[start:match.start()].strip():
            start = match.start()
        depth = 1
        at = match.end()
        while depth:
            if at >= len(text):
                raise ValueError("unbalanced braces in an internal_power group")
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        if text.startswith("\n", at):
            at += 1
        pieces.append(text[position:start])
        position = at
        removed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    for path in args.libs:
        with open(path) as source:
            text, removed = strip(source.read())
        if removed == 0:
            sys.exit("%s: no internal_power group found" % path)
        if "internal_power" in text:
            sys.exit("%s: internal_power left after stripping" % path)
        target = os.path.join(args.out_dir, os.path.basename(path))
        with open(target, "w") as output:
            output.write(text)
        print("%s: %d internal_power groups removed" % (target, removed))


if __name__ == "__main__":
    main()
