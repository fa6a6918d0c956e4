"""Short excerpts of the flat timing reports for the run records."""

import argparse
import pathlib
import subprocess


def section(path, title, keep):
    lines = path.read_text().splitlines()
    text = [f"== {path.name}{', ' + title if title else ''}"]
    text.extend(lines[:keep])
    if len(lines) > keep:
        text.append(f"... {len(lines) - keep} more lines")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    reports = pathlib.Path(arguments.reports)
    out = pathlib.Path(arguments.out)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()

    for corner in ("slow", "fast"):
        text = [f"Excerpts of {reports}/{corner}*.rpt, made by make flat-timing-excerpts at commit {commit}.", ""]
        text += section(reports / f"{corner}.rpt", "", 80) + [""]
        text += section(reports / f"{corner}_groups.rpt", "first lines", 30) + [""]
        text += section(reports / f"{corner}_converter.rpt", "first lines", 20) + [""]
        text += section(reports / f"{corner}_samples.rpt", "first lines", 14) + [""]
        text += section(reports / f"{corner}_budgets.rpt", "", 60)
        (out / f"flat-timing-{corner}.txt").write_text("\n".join(text) + "\n")

    text = [f"Copy of {reports}/budgets.rpt, made by make flat-timing-excerpts at commit {commit}.", ""]
    text += section(reports / "budgets.rpt", "", 60)
    (out / "flat-timing-budgets.txt").write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
