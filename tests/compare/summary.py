#!/usr/bin/env python3
"""Collect the comparison runs of one folder into a summary table and give the
verdict. A run passes only when the simulator exits 0, its bench prints its
pass line and the comparison reports its cycles with no mismatch; with
--comparison-only the bench's own verdict and exit status are only recorded.
With --fault the runs named by --require must instead end with a mismatch,
the first of which matches the given pattern."""

import argparse
import pathlib
import re
import sys

COMPARE = re.compile(r"^COMPARE (aphid_lane|aphid_ssp): (\d+) clk cycles, (\d+) ring_clk cycles, (\d+) mismatches$")
TRANSFERS = re.compile(r"^COMPARE TRANSFERS (\w+): (\d+) paired, (\d+) timed, (\d+) in other cycles$")
LATENCY = re.compile(r"^COMPARE latency: (.*)$")
TIMING = re.compile(r"^COMPARE TIMING (\w+): (.*)$")
PERIOD = re.compile(r"^COMPARE clk period ([0-9.]+) ns$")
MISMATCH = re.compile(r"(\[\d+\]) COMPARE MISMATCH (.*)$")
BENCH = re.compile(r"^BENCH (PASS|FAIL)$")
NOTE = re.compile(r"^\[\d+\] ((?:sweep|edges:|edges lane) .*)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of NAME.log and NAME.status")
    parser.add_argument("--out", required=True)
    parser.add_argument("--comparison-only", action="store_true",
                        help="the design copy moves streams on purpose, so its own bench checks may fail")
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--require", action="append", default=[], metavar="RUN=PATTERN",
                        help="run that must catch the fault, with a pattern that its first mismatch starts with")
    parser.add_argument("--plain", help="folder of the locked benches' runs on the fault's copy")
    parser.add_argument("--period", action="append", default=[], metavar="LEVEL=NS",
                        help="clk period in ns at which every run of the level must have been made")
    parser.add_argument("runs", nargs="+")
    return parser.parse_args()


def read_run(folder, name):
    run = {"name": name, "status": None, "compare": None, "bench": None, "first": None, "first_what": None,
           "transfers": {}, "timing": {}, "latency": None, "period": None, "level": None, "notes": []}
    log = folder / (name + ".log")
    status = folder / (name + ".status")
    if not log.exists() or not status.exists():
        return run
    text = status.read_text().strip()
    run["status"] = int(text) if text.isdigit() else None
    for line in log.read_text(errors="replace").splitlines():
        match = COMPARE.match(line)
        if match:
            run["level"] = match.group(1)
            run["compare"] = tuple(int(value) for value in match.groups()[1:])
        match = PERIOD.match(line)
        if match:
            run["period"] = float(match.group(1))
        match = TRANSFERS.match(line)
        if match:
            run["transfers"][match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        match = TIMING.match(line)
        if match:
            run["timing"][match.group(1)] = match.group(2)
        match = LATENCY.match(line)
        if match:
            run["latency"] = match.group(1)
        match = MISMATCH.search(line)
        if match and run["first"] is None:
            run["first"] = "%s %s" % match.groups()
            run["first_what"] = match.group(2)
        match = BENCH.match(line)
        if match:
            run["bench"] = match.group(1)
        match = NOTE.match(line)
        if match:
            run["notes"].append("%s: %s" % (name, match.group(1)))
    return run


def problem(run, comparison_only, periods):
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
    if run["latency"] is None:
        return "no latency line"
    period = periods.get(run["level"])
    if period is not None and (run["period"] is None or abs(run["period"] - period) > 0.0005):
        return "clk period %s ns, not %g" % (run["period"], period)
    if comparison_only:
        return None
    if run["bench"] != "PASS":
        return "bench %s" % ("failed" if run["bench"] else "did not finish")
    if run["status"] != 0:
        return "exit %d" % run["status"]
    return None


def caught(run):
    return run["compare"] is not None and run["compare"][2] > 0 and run["first"] is not None


def transfer_cell(run, stream):
    if stream not in run["transfers"]:
        return "-"
    paired, timed, moved = run["transfers"][stream]
    return "%d (%d timed, %d moved)" % (paired, timed, moved)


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
    required = dict(item.split("=", 1) for item in arguments.require)
    periods = {level: float(value) for level, value in (item.split("=", 1) for item in arguments.period)}
    lines = []
    failed = []

    latencies = sorted(set(run["latency"] for run in runs if run["latency"]))
    if latencies:
        lines += ["latency of the runs: " + "; ".join(latencies)]
    timings = sorted(set("%s %s" % item for run in runs for item in run["timing"].items()))
    if timings:
        lines += ["transfers compared: " + "; ".join(timings)]
    measured = sorted(set("%s %.3f ns" % (run["level"], run["period"]) for run in runs if run["period"] is not None))
    if measured:
        lines += ["clk period of the runs: " + "; ".join(measured)]
    if latencies or timings or measured:
        lines += [""]

    rows = []
    for run in runs:
        clk_cycles, ring_cycles, mismatches = run["compare"] or ("-", "-", "-")
        if arguments.fault:
            if run["compare"] is None:
                verdict = "could not run (%s)" % problem(run, True, {})
                failed.append(run["name"])
            elif caught(run):
                verdict = "caught"
                pattern = required.get(run["name"])
                if pattern is not None and not re.match(pattern, run["first_what"]):
                    verdict = "caught, but the first mismatch is not '%s'" % pattern
                    failed.append(run["name"])
            else:
                verdict = "missed"
                if run["name"] in required:
                    failed.append(run["name"])
        else:
            reason = problem(run, arguments.comparison_only, periods)
            verdict = "pass" if reason is None else "FAIL: " + reason
            if reason is not None:
                failed.append(run["name"])
            elif arguments.comparison_only and run["bench"] != "PASS":
                verdict = "pass (own bench %s)" % ("failed" if run["bench"] else "did not finish")
        rows.append([run["name"], clk_cycles, ring_cycles, mismatches, transfer_cell(run, "range"),
                     transfer_cell(run, "ping"), verdict])
    lines += table(["run", "clk cycles", "ring_clk cycles", "mismatches", "range transfers", "ping transfers",
                    "verdict"], rows)

    first = [run for run in runs if run["first"] is not None]
    if first:
        lines += ["", "first mismatch of each run:"]
        lines += ["  %s: %s" % (run["name"], run["first"]) for run in first]

    notes = [note for run in runs for note in run["notes"]]
    if notes and not arguments.fault:
        lines += ["", "own cases:"]
        lines += ["  " + note for note in notes]

    if arguments.plain:
        plain_folder = pathlib.Path(arguments.plain)
        rows = []
        for name in arguments.runs:
            if "sweep" in name or "edges" in name:
                continue
            run = read_run(plain_folder, name)
            if run["bench"] is None:
                verdict = "could not run (exit %s)" % run["status"]
                failed.append("locked bench " + name)
            else:
                verdict = "passes" if run["bench"] == "PASS" and run["status"] == 0 else "fails"
            rows.append([name, verdict])
        lines += ["", "locked bench alone on the fault's copy:"]
        lines += table(["run", "bench"], rows)

    missing = [name for name in required if name not in arguments.runs]
    failed += ["%s (not among the runs)" % name for name in missing]

    lines += [""]
    if failed:
        lines.append("compare: FAIL (%s)" % ", ".join(failed))
    elif arguments.fault:
        lines.append("compare: the fault was caught by %s" % ", ".join(run["name"] for run in runs if caught(run)))
    else:
        lines.append("compare: PASS, %d runs with no mismatch" % len(runs))
    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
