#!/usr/bin/env python3
"""Copy the RTL of both levels with every module name prefixed, so that two
releases of the design can be elaborated in one simulation."""

import argparse
import json
import pathlib
import re
import sys

DECLARATION = re.compile(r"^(\s*(?:module|macromodule|interface|package)\s+(?:automatic\s+|static\s+)?)(\w+)\b",
                         re.M)
END_LABEL = re.compile(r"^(\s*(?:endmodule|endinterface|endpackage)\s*:\s*)(\w+)\b", re.M)
INSTANCE = re.compile(r"^(\s*)(\w+)(\s*#\s*\(|\s+\w+\s*(?:\[[^\]]*\]\s*)*\()", re.M)
PACKAGE_REFERENCE = re.compile(r"\b(\w+)(\s*::)")

# words that can open a line followed by a name and a parenthesis
KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assert", "assign", "assume", "begin", "case",
    "casex", "casez", "cover", "else", "end", "for", "foreach", "forever", "function", "generate", "if",
    "initial", "input", "inout", "localparam", "logic", "module", "output", "parameter", "property",
    "repeat", "return", "task", "unique", "unique0", "priority", "while", "wire", "genvar", "int",
    "integer", "reg", "bit", "typedef", "automatic", "import", "export", "final", "default", "disable",
    "wait", "sequence", "constraint", "class", "void", "static", "const", "var", "signed", "unsigned",
}

# kit cells and macros are shared by both copies
SHARED = re.compile(r"^(sg13g2_|RM_IHPSG13_)")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="checkout that holds rtl/ and designs/")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", action="append", default=[], metavar="LIST=DESIGN_FILE",
                        help="writes OUT/LIST.f with the renamed files that the design file lists")
    parser.add_argument("--drop", action="append", default=[],
                        help="a file whose modules are renamed where instantiated, but which no list holds")
    parser.add_argument("--wrap", action="append", default=[], metavar="MODULE",
                        help="a module declared as PREFIX+MODULE+_inner, so that a wrapper of the comparison "
                             "can take its place where it is instantiated")
    return parser.parse_args()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    arguments = parse_arguments()
    root = pathlib.Path(arguments.root)
    out = pathlib.Path(arguments.out)
    prefix = arguments.prefix

    lists = {}
    for item in arguments.design:
        name, design = item.split("=", 1)
        with open(design) as source:
            lists[name] = json.load(source)["files"]
    files = sorted(set(path for paths in lists.values() for path in paths) | set(arguments.drop))

    texts = {}
    names = set()
    for path in files:
        text = (root / path).read_text()
        texts[path] = text
        names.update(match.group(2) for match in DECLARATION.finditer(strip_comments(text)))
    clashes = sorted(name for name in names if name.startswith(prefix))
    if clashes:
        sys.exit("rename_modules: modules already carry the prefix %s: %s" % (prefix, " ".join(clashes)))

    missing = sorted(set(arguments.wrap) - names)
    if missing:
        sys.exit("rename_modules: no listed file declares %s" % " ".join(missing))

    def declared_name(name):
        return prefix + name + ("_inner" if name in arguments.wrap else "")

    def rename_declaration(match):
        return match.group(1) + declared_name(match.group(2))

    def rename_instance(match):
        if match.group(2) in names:
            return match.group(1) + prefix + match.group(2) + match.group(3)
        return match.group(0)

    def rename_package(match):
        if match.group(1) in names:
            return prefix + match.group(1) + match.group(2)
        return match.group(0)

    unknown = []
    for path in files:
        text = DECLARATION.sub(rename_declaration, texts[path])
        text = END_LABEL.sub(lambda match: match.group(1) + declared_name(match.group(2))
                             if match.group(2) in names else match.group(0), text)
        text = INSTANCE.sub(rename_instance, text)
        text = PACKAGE_REFERENCE.sub(rename_package, text)

        # every instance left must be of a renamed module or of the kit
        for match in INSTANCE.finditer(strip_comments(text)):
            kind = match.group(2)
            if kind in KEYWORDS or kind.startswith(prefix) or SHARED.match(kind):
                continue
            unknown.append("%s: %s" % (path, kind))

        target = out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)

    if unknown:
        sys.exit("rename_modules: instances of modules that no listed file declares:\n  " + "\n  ".join(unknown))

    for name, paths in lists.items():
        kept = [str((out / path).resolve()) for path in paths if path not in arguments.drop]
        (out / (name + ".f")).write_text("".join(path + "\n" for path in kept))
    print("rename_modules: %d modules of %d files renamed with %s into %s" % (len(names), len(files), prefix, out))


if __name__ == "__main__":
    main()
