#!/usr/bin/env python3
"""Write the equivalence checker's job file and the copy of the netlist it reads."""

import argparse
import os
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written by the flow")
    parser.add_argument("--copy", required=True, help="copy of the netlist for the checker")
    parser.add_argument("--reference", required=True, help="reference written from the RTL")
    parser.add_argument("--job", required=True, help="job file, in the folder the checker runs in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--scan-cells", default="sg13g2_sdf", help="name prefix of the scan flops")
    parser.add_argument("--change-cell", metavar="FROM=TO",
                        help="give the first instance of FROM the cell TO, for a negative test")
    parser.add_argument("--wall", type=int, default=300, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--setting", action="append", default=[], metavar="KEY=VALUE",
                        help="a further key of the job, such as registers=paired")
    return parser.parse_args()


def remove_ports(text, ports):
    header, end, body = text.partition(");")
    for port in ports:
        header, found = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
        if not found:
            sys.exit("job.py: the netlist has no port %s" % port)
        body = re.sub(r"^(\s*)output(\s.*\b%s\s*;)" % re.escape(port), r"\1wire\2", body,
                      count=1, flags=re.M)
    header = re.sub(r",\s*$", "", header)
    return header + end + body


def tie_scan_data(text, prefix):
    # The chains are stitched after placement. Until then the scan data pins
    # are open and the checker refuses them, so they are tied low in the
    # copy. With scan enable held at 0 these pins cannot reach a register.
    pattern = re.compile(r"^\s*%s\w*\s+\S+\s*\(.*?\);" % re.escape(prefix), re.S | re.M)
    count = 0

    def tie(match):
        nonlocal count
        instance = match.group(0)
        if ".SCD(" in instance:
            return instance
        count += 1
        return instance[:-2].rstrip() + ",\n    .SCD(1'b0));"

    return pattern.sub(tie, text), count


def change_cell(text, change):
    old, new = change.split("=")
    match = re.search(r"^(\s*)%s(\s+)(\S+)" % re.escape(old), text, re.M)
    if not match:
        sys.exit("job.py: no instance of %s" % old)
    print("job.py: %s changed from %s to %s" % (match.group(3), old, new))
    return text[:match.start()] + match.group(1) + new + match.group(2) + match.group(3) \
        + text[match.end():]


def quoted(value):
    return "'%s'" % value


def quoted_list(values):
    return "[%s]" % ", ".join(quoted(value) for value in values)


def main():
    arguments = parse_arguments()
    folder = os.path.dirname(os.path.realpath(arguments.job))

    def below(path):
        return os.path.relpath(os.path.realpath(path), folder)

    with open(arguments.netlist) as source:
        text = source.read()
    text = remove_ports(text, arguments.remove_port)
    text, tied = tie_scan_data(text, arguments.scan_cells)
    if tied:
        print("job.py: %d open scan data pins tied low in the copy" % tied)
    if arguments.change_cell:
        text = change_cell(text, arguments.change_cell)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.copy)), exist_ok=True)
    with open(arguments.copy, "w") as copy:
        copy.write(text)

    boxes = arguments.reference + ".boxes"
    name = os.path.splitext(os.path.basename(arguments.job))[0]
    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in arguments.constant)
    lines = [
        "input_paths:",
        "  - %s" % quoted_list([below(arguments.reference), below(boxes)]),
        "  - %s" % quoted_list([below(arguments.copy), below(boxes)]),
        "verilog_design1_top: %s" % quoted(arguments.top),
        "verilog_design2_top: %s" % quoted(arguments.top),
        "liberty_files: %s" % quoted_list(os.path.realpath(lib) for lib in arguments.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted_list(arguments.clock),
    ]
    if constants:
        lines.append("constants: {%s}" % constants)
    lines += ["%s: %s" % tuple(item.split("=", 1)) for item in arguments.setting]
    lines += [
        "threads: %d" % arguments.threads,
        "budget_wall_s: %d" % arguments.wall,
        "report_json: %s" % quoted("logs/%s.json" % name),
        "log_file: %s" % quoted("logs/%s.log" % name),
    ]
    os.makedirs(os.path.join(folder, "logs"), exist_ok=True)
    with open(arguments.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
