#!/usr/bin/env python3
"""List the register bits of two references written from the RTL, one of the
design and one of release 1.1, and pair them by name. A bit that does not
pair, or that pairs but lies in no proof of its level (inside a box or
behind an output that the proof leaves out), must be on the list of
registers that differ by design. References are compared rather than
netlists, since synthesis drops register bits that nothing reads (the unused
bits of the delay-line read registers)."""

import argparse
import fnmatch
import re
import sys

REFERENCE_CELL = re.compile(r"^\s*\\\$(\w+)\s+#\((.*?)\)\s+\S+\s*\((.*?)\);", re.S | re.M)
SEQUENTIAL_KINDS = re.compile(r"^(a?l?dff\w*|s?dff\w*|dffsr\w*|a?dlatch\w*|dlatchsr|sr)$")
WIRE = re.compile(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
PORT_Q = re.compile(r"\.Q\((.*?)\)\s*(?:,|$)", re.S)
SLICE = re.compile(r"^(\\\S+|\w+)\s*(?:\[(\d+)(?::(\d+))?\])?$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pairing = commands.add_parser("pairing", help="whether one proof's two references hold the same registers")
    pairing.add_argument("--design", required=True, help="reference of the RTL's unit")
    pairing.add_argument("--release", required=True, help="reference of release 1.1's unit")
    pairing.add_argument("--out", required=True, help="gets 'paired' when both hold the same registers, else 'free'")

    check = commands.add_parser("check", help="hold a level's registers to its proofs and to the list")
    check.add_argument("--design", required=True, help="reference of the RTL's level")
    check.add_argument("--release", required=True, help="reference of release 1.1's level")
    check.add_argument("--proof", action="append", default=[], metavar="NAME=INSTANCE=REFERENCE",
                       help="a proof of the level: its reference of the RTL and the unit's instance, . for the level")
    check.add_argument("--by-design", required=True, help="registers that differ by design, with reasons")
    check.add_argument("--level", required=True)
    check.add_argument("--out", required=True)
    return parser.parse_args()


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def reference_bits(path):
    with open(path) as source:
        text = source.read()
    ranges = {}
    for match in WIRE.finditer(text):
        name = plain(match.group(3))
        ranges[name] = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
    bits = set()
    for match in REFERENCE_CELL.finditer(text):
        if not SEQUENTIAL_KINDS.match(match.group(1)):
            continue
        port = PORT_Q.search(match.group(3))
        if not port:
            sys.exit("registers.py: a %s cell of the reference has no Q" % match.group(1))
        for part in re.split(r"\s*,\s*", port.group(1).strip().strip("{}").strip()):
            slice_match = SLICE.match(part.strip())
            if not slice_match:
                sys.exit("registers.py: cannot read the Q connection '%s' of the reference" % part)
            name = plain(slice_match.group(1))
            if name not in ranges:
                sys.exit("registers.py: the reference drives the undeclared net %s" % name)
            if ranges[name] is None:
                bits.add(name)
                continue
            high, low = slice_match.group(2), slice_match.group(3)
            if high is None:
                high, low = ranges[name]
            elif low is None:
                low = high
            high, low = int(high), int(low)
            for index in range(min(high, low), max(high, low) + 1):
                bits.add("%s[%d]" % (name, index))
    return bits


def register_of(bit):
    match = BIT.match(bit)
    return match.group(1) if match else bit


def grouped(bits):
    registers = {}
    for bit in bits:
        registers.setdefault(register_of(bit), []).append(bit)
    return registers


# one line a register: level, name (shell patterns allowed), reason
def read_listed(path, level):
    listed = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 2)
            if len(parts) < 3:
                sys.exit("registers.py: %s:%d is not a level, a register and a reason" % (path, number))
            if parts[0] == level:
                listed.append((parts[1], parts[2]))
    return listed


def write_pairing(arguments):
    design = reference_bits(arguments.design)
    release = reference_bits(arguments.release)
    with open(arguments.out, "w") as pairing:
        pairing.write("paired\n" if design == release else "free\n")
    return 0


def proof_bits(proofs, design):
    covered = {}
    problems = []
    for proof in proofs:
        parts = proof.split("=", 2)
        if len(parts) != 3:
            sys.exit("registers.py: --proof %s is not NAME=INSTANCE=REFERENCE" % proof)
        name, instance, path = parts
        bits = reference_bits(path)
        if not bits:
            sys.exit("registers.py: no register read from the reference of proof %s" % name)
        if instance != ".":
            bits = set("%s.%s" % (instance, bit) for bit in bits)
        stray = bits - design
        if stray:
            problems.append("proof %s holds %d bits that the level lacks, such as %s" %
                            (name, len(stray), sorted(stray)[0]))
        covered[name] = bits & design
    return covered, problems


def check(arguments):
    design = reference_bits(arguments.design)
    release = reference_bits(arguments.release)
    if not design or not release:
        sys.exit("registers.py: no register read from the %s" % ("design" if not design else "release"))
    covered, problems = proof_bits(arguments.proof, design)
    proven = set().union(*covered.values()) if covered else set()
    listed = read_listed(arguments.by_design, arguments.level)
    used = set()
    unlisted = []

    lines = ["%s: %d register bits of the RTL and %d of release 1.1, %d paired by name" %
             (arguments.level, len(design), len(release), len(design & release))]
    for name in sorted(covered):
        lines.append("proof %s: %d bits of the RTL" % (name, len(covered[name])))
    groups = (("only in the RTL", design - release),
              ("only in release 1.1", release - design),
              ("paired by name, outside every proof", (design & release) - proven))
    for title, bits in groups:
        registers = grouped(bits)
        lines.append("%s: %d registers, %d bits" % (title, len(registers), len(bits)))
        for register in sorted(registers):
            reason = None
            for pattern, text in listed:
                if fnmatch.fnmatchcase(register, pattern):
                    reason = text
                    used.add(pattern)
                    break
            if reason is None:
                unlisted.append(register)
                reason = "NOT LISTED"
            lines.append("  %s (%d bits): %s" % (register, len(registers[register]), reason))

    # a listed register that a proof holds and that pairs by name is proven to correspond
    proven_registers = grouped((design & release) & proven)
    contradicted = []
    for pattern, text in listed:
        matches = [register for register in proven_registers if fnmatch.fnmatchcase(register, pattern)]
        if matches:
            contradicted.append(pattern)
            lines.append("listed, but a proof holds %s and %d more" % (sorted(matches)[0], len(matches) - 1))
    stale = [pattern for pattern, text in listed if pattern not in used and pattern not in contradicted]
    for pattern in stale:
        lines.append("listed, but no register of that name differs: %s" % pattern)
    lines += problems

    if unlisted or stale or contradicted or problems:
        lines.append("registers: FAIL, %d registers differ without a listed reason, %d listed entries match nothing, "
                     "%d listed entries name proven registers, %d proofs do not fit the level" %
                     (len(unlisted), len(stale), len(contradicted), len(problems)))
    else:
        lines.append("registers: PASS")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if unlisted or stale or contradicted or problems else 0


def main():
    arguments = parse_arguments()
    if arguments.command == "pairing":
        return write_pairing(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
