#!/usr/bin/env python3
"""Drop-in check of the top's abstract against release 2.1's, which the hand-off set of
release 2.1 holds (views/release_2.1, written by the flow at 9862629)."""
import argparse
import hashlib
import re
import sys

RELEASE_SHA256 = "2fab8ead1db2c346d451c290bbc862dc3bfa7347cdfbc76ecbc28e0625c0051f"
ANTENNA = re.compile(r"^\s*ANTENNA")


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


def outline(lines):
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            return match.group(1), match.group(2)
    return None


def pins(lines):
    return [match.group(1) for line in lines for match in [re.match(r"\s*PIN\s+(\S+)", line)] if match]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--release", required=True)
    args = parser.parse_args()

    with open(args.release, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest != RELEASE_SHA256:
        print(f"check_abstract: {args.release} is not release 2.1's abstract (SHA-256 {digest})")
        return 1

    design = read(args.abstract)
    release = read(args.release)
    failures = []

    if outline(design) is None or outline(release) is None:
        failures.append("an abstract has no SIZE line")
    elif outline(design) != outline(release):
        failures.append(f"outline {' x '.join(outline(design))} um, release 2.1 {' x '.join(outline(release))} um")

    design_pins = pins(design)
    release_pins = pins(release)
    if not design_pins:
        failures.append("the abstract has no pins")
    elif design_pins != release_pins:
        missing = sorted(set(release_pins) - set(design_pins))
        extra = sorted(set(design_pins) - set(release_pins))
        failures.append(f"pins or pin order differ: {len(design_pins)} pins against {len(release_pins)}, "
                        f"missing {missing[:5]}, extra {extra[:5]}")

    # every line but the antenna figures, which follow the routing inside
    design_rest = [line for line in design if not ANTENNA.match(line)]
    release_rest = [line for line in release if not ANTENNA.match(line)]
    differing = [index for index, (a, b) in enumerate(zip(design_rest, release_rest)) if a != b]
    if len(design_rest) != len(release_rest) or differing:
        first = differing[0] if differing else min(len(design_rest), len(release_rest))
        failures.append(f"{len(differing)} lines other than antenna figures differ, "
                        f"lengths {len(design_rest)} and {len(release_rest)}, first at line {first + 1} of the stripped text")

    antenna = sum(1 for a, b in zip(design, release) if a != b and ANTENNA.match(a))
    print(f"check_abstract: {len(design_pins)} pins in release 2.1's order, outline {' x '.join(outline(design) or ('?', '?'))} um")
    print(f"check_abstract: {antenna} antenna figure lines differ, as the listed reason allows")
    for failure in failures:
        print(f"check_abstract: FAIL {failure}")
    if failures:
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
