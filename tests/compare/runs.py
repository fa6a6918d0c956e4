#!/usr/bin/env python3
"""Print the run names of a design file's bench plusargs, as LEVEL-TEST or
LEVEL-TEST-LANE_ID, and stop on plusargs of any other form."""

import json
import re
import sys

FORM = re.compile(r"^\+test=([a-z0-9_]+)(?: \+lane_id=([0-3]))?$")


def main():
    design, level = sys.argv[1:3]
    with open(design) as source:
        plusargs = json.load(source)["bench"]["plusargs"]
    names = []
    for line in plusargs:
        match = FORM.match(line.strip())
        if not match:
            sys.exit("runs.py: %s: plusargs '%s' are not of the form +test=NAME [+lane_id=N]" % (design, line))
        names.append("-".join([level] + [part for part in match.groups() if part is not None]))
    if not names:
        sys.exit("runs.py: %s lists no bench runs" % design)
    print(" ".join(names))


if __name__ == "__main__":
    main()
