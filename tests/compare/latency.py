#!/usr/bin/env python3
"""Check a latency table of the comparison and print it as the plusargs of a
run. Each line names a stream, the whole cycles by which the design moves it
against release 2.1, and the reason."""

import sys

STREAMS = ("lane_result", "range")
LONGEST = 4


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: latency.py TABLE")
    path = sys.argv[1]
    cycles = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 2)
            where = "%s:%d" % (path, number)
            if len(fields) < 3:
                sys.exit("latency.py: %s: a line needs a stream, its cycles and the reason" % where)
            stream, value, _reason = fields
            if stream not in STREAMS:
                sys.exit("latency.py: %s: unknown stream %s (known: %s)" % (where, stream, ", ".join(STREAMS)))
            if stream in cycles:
                sys.exit("latency.py: %s: %s is given twice" % (where, stream))
            if not value.isdigit() or int(value) > LONGEST:
                sys.exit("latency.py: %s: %s moves by '%s' cycles, not a whole number from 0 to %d"
                         % (where, stream, value, LONGEST))
            cycles[stream] = int(value)
    missing = [stream for stream in STREAMS if stream not in cycles]
    if missing:
        sys.exit("latency.py: %s gives no line for %s" % (path, ", ".join(missing)))
    print(" ".join("+latency_%s=%d" % (stream, cycles[stream]) for stream in STREAMS))


if __name__ == "__main__":
    main()
