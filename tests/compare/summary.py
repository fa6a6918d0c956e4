#!/usr/bin/env python3
"""Collect the comparison runs of one folder into a summary table and give the
verdict. A run passes only when the simulator exits 0, its bench prints its
pass line and the comparison reports its cycles with no mismatch. With
--mutant the runs named by --require must instead end with a mismatch."""

import argparse
import pathlib
import re
import sys

COMPARE = re.compile(r"^COMPARE (aphid_lane|aphid_ssp): (\d+) clk cycles, (\d+) ring_clk cycles, (\d+) mismatches$")
MISMATCH = re.compile(r"(\[\d+\]) COMPARE MISMATCH (.*)$")
BENCH = re.compile(r"^BENCH (PASS|FAIL)$")
SWEEP = re.compile(r"^\[\d+\] (sweep .*)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of NAME.log and NAME.status")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutant", action="store_true")
    parser.add_argument("--require", action="append", default=[], help="run that must catch the mutant")
    parser.add_argument("--plain", help="folder of the locked benches' runs on the mutant")
    parser.add_argument("runs", nargs="+")
    return parser.parse_args()


def read_run(folder, name):
    run = {"name": name, "status": None, "compare": None, "bench": None, "first": None, "notes": []}
    log = folder / (name + ".log")
    status = folder / (name + ".status")
    if not log.exists() or not status.exists():
        return run
    text = status.read_text().strip()
    run["status"] = int(text) if text.isdigit() else None
    for line in log.read_text(errors="replace").splitlines():
        match = COMPARE.match(line)
        if match:
            run["compare"] = tuple(int(value) for value in match.groups()[1:])
        match = MISMATCH.search(line)
        if match and run["first"] is None:
            run["first"] = "%s %s" % match.groups()
        match = BENCH.match(line)
        if match:
            run["bench"] = match.group(1)
        match = SWEEP.match(line)
        if match:
            run["notes"].append("%s: %s" % (name, match.group(1)))
    return run


def problem(run):
    if run["status"] is None:
        return "did not run"
    if run["status"] == 124:
        return "timed out"
    if run["compare"] is None:
        return "no comparison line (exit %d)" % run["status"]
    clk_cycles, ring_cycles, mismatches = run["compare"]
    if mismatches:
        return "%d mismatches" % mismatches
    if clk_cycles == 0:
        return "no clk cycle compared"
    if run["bench"] != "PASS":
        return "bench %s" % ("failed" if run["bench"] else "did not finish")
    if run["status"] != 0:
        return "exit %d" % run["status"]
    return None


def caught(run):
    return run["compare"] is not None and run["compare"][2] > 0 and run["first"] is not None


def row(cells, widths):
    return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()


def table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    lines = [row(header, widths), row(["-" * width for width in widths], widths)]
    lines += [row(line, widths) for line in rows]
    return lines


def main():
    arguments = parse_arguments()
    folder = pathlib.Path(arguments.folder)
    runs = [read_run(folder, name) for name in arguments.runs]
    lines = []
    failed = []

    rows = []
    for run in runs:
        clk_cycles, ring_cycles, mismatches = run["compare"] or ("-", "-", "-")
        if arguments.mutant:
            if run["compare"] is None:
                verdict = "could not run (%s)" % problem(run)
                failed.append(run["name"])
            elif caught(run):
                verdict = "caught"
            else:
                verdict = "missed"
                if run["name"] in arguments.require:
                    failed.append(run["name"])
        else:
            reason = problem(run)
            verdict = "pass" if reason is None else "FAIL: " + reason
            if reason is not None:
                failed.append(run["name"])
        rows.append([run["name"], clk_cycles, ring_cycles, mismatches, verdict])
    lines += table(["run", "clk cycles", "ring_clk cycles", "mismatches", "verdict"], rows)

    first = [run for run in runs if run["first"] is not None]
    if first:
        lines += ["", "first mismatch of each run:"]
        lines += ["  %s: %s" % (run["name"], run["first"]) for run in first]

    notes = [note for run in runs for note in run["notes"]]
    if notes:
        lines += ["", "sweep coverage:"]
        lines += ["  " + note for note in notes]

    if arguments.plain:
        plain_folder = pathlib.Path(arguments.plain)
        rows = []
        for name in arguments.runs:
            if "sweep" in name:
                continue
            run = read_run(plain_folder, name)
            if run["bench"] is None:
                verdict = "could not run (exit %s)" % run["status"]
                failed.append("locked bench " + name)
            else:
                verdict = "passes" if run["bench"] == "PASS" and run["status"] == 0 else "fails"
            rows.append([name, verdict])
        lines += ["", "locked bench alone on the mutant:"]
        lines += table(["run", "bench"], rows)

    missing = [name for name in arguments.require if name not in arguments.runs]
    failed += ["%s (not among the runs)" % name for name in missing]

    lines += [""]
    if failed:
        lines.append("compare: FAIL (%s)" % ", ".join(failed))
    elif arguments.mutant:
        lines.append("compare: the mutant was caught by %s" % ", ".join(run["name"] for run in runs if caught(run)))
    else:
        lines.append("compare: PASS, %d runs with no mismatch" % len(runs))
    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
