#!/usr/bin/env python3
"""Compare the slacks of the hand-off constraints with the sign-off report."""

import argparse
import json
import re
import sys
from pathlib import Path

# Slacks agree to 2 ps where the constraints are the same. A delay from a
# port counts from the mean clock arrival, where sign-off counts from the
# clock pin of the register nearest that mean and takes off the pessimism of
# the clock path that it shares with the register at the other end. The two
# differ by at most half the spread of the derates on that clock path, and
# 5 ps more allows for the distance of that register from the mean.
AGREEMENT_NS = 0.002
REFERENCE_MARGIN_NS = 0.005

# checks that the hand-off timing leaves to sign-off, since they follow from
# the clocks alone
CLOCK_ONLY = {"pulse_width", "min_period"}


def handoff_facts(sdc):
    text = sdc.read_text()
    means = [float(value) for value in re.findall(r"^# \S+ reaches its registers ([0-9.]+) ns", text, re.M)]
    early = re.search(r"^set_timing_derate -early .* ([0-9.]+)$", text, re.M)
    late = re.search(r"^set_timing_derate -late .* ([0-9.]+)$", text, re.M)
    if not (early and late):
        sys.exit(f"{sdc}: no early and late derates")
    spread = (float(late.group(1)) - float(early.group(1))) / 2
    return max(means, default=0.0) * spread


def read_timing(path):
    found = {}
    for line in path.read_text().splitlines():
        mode, corner, check, slack, port, start, end = line.split("\t")
        found[(mode, corner, check)] = (float(slack), port == "1", f"{start} to {end}")
    return found


def signoff_items(report):
    items = {}
    for item in json.loads(report.read_text())["checks"]["slack"]["items"]:
        check, mode, corner = item["name"].split("/")
        match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) ns .*?, (.*)$", item["text"])
        if not match:
            sys.exit(f"{report}: can't read the item {item['name']}: {item['text']}")
        ends = match.group(2).split(" to ")
        port = any("/" not in end for end in ends)
        items[(mode, corner, check)] = (float(match.group(1)), port, match.group(2))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json of the level")
    parser.add_argument("--out", type=Path, required=True, help="comparison table")
    parser.add_argument("sdc", type=Path, nargs="+", help="hand-off files LEVEL.MODE.CORNER.sdc, timed in timing/")
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"{args.report} is missing, so sign-off has not run at this level")
    reference = signoff_items(args.report)
    rows = []
    failures = []
    for sdc in args.sdc:
        level, mode, corner = sdc.name[: -len(".sdc")].split(".")
        timing = sdc.parent / "timing" / (sdc.stem + ".tsv")
        if not timing.is_file():
            sys.exit(f"{timing} is missing, so {sdc} was not timed")
        port_tolerance = REFERENCE_MARGIN_NS + handoff_facts(sdc)
        measured = read_timing(timing)
        checks = [key[2] for key in reference if key[:2] == (mode, corner) and key[2] not in CLOCK_ONLY]
        if not checks:
            failures.append(f"{mode} {corner}: sign-off reports no slack")
        for check in checks:
            signoff_slack, signoff_port, signoff_path = reference[(mode, corner, check)]
            if (mode, corner, check) not in measured:
                failures.append(f"{mode} {corner} {check}: not timed with the hand-off file")
                rows.append((level, mode, corner, check, signoff_slack, None, None, None, "missing"))
                continue
            slack, port, path = measured[(mode, corner, check)]
            tolerance = port_tolerance if port or signoff_port else AGREEMENT_NS
            difference = slack - signoff_slack
            verdict = "ok" if abs(difference) <= tolerance else "FAIL"
            if verdict != "ok":
                failures.append(f"{mode} {corner} {check}: {slack:.4f} ns ({path}) against sign-off's "
                                f"{signoff_slack:.4f} ns ({signoff_path})")
            rows.append((level, mode, corner, check, signoff_slack, slack, difference, tolerance, verdict))

    header = ("level", "mode", "corner", "check", "sign-off ns", "hand-off ns", "difference ns", "tolerance ns", "")
    lines = ["{:<11} {:<6} {:<16} {:<13} {:>11} {:>11} {:>13} {:>12}  {}".format(*header)]
    for level, mode, corner, check, signoff_slack, slack, difference, tolerance, verdict in rows:
        shown = [f"{value:.4f}" if value is not None else "-" for value in (signoff_slack, slack, difference, tolerance)]
        lines.append("{:<11} {:<6} {:<16} {:<13} {:>11} {:>11} {:>13} {:>12}  {}".format(
            level, mode, corner, check, *shown, verdict))
    lines.append(f"not compared: {', '.join(sorted(CLOCK_ONLY))}, which depend on the clocks alone")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{len(failures)} failed" if failures else "all within tolerance")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
