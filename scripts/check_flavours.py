#!/usr/bin/env python3
"""Check that the kit's three threshold-voltage flavours of each cell share one layout.

The flow's ECO swaps a cell between its SL, L and R flavours on the routed block without a new route. That holds
only if the flavours' LEF macros differ in nothing but their names and the implant layers (xVTN, xVTP), which this
check compares. It prints PASS or FAIL with the first difference, and fails when it parses no macro.
"""
import argparse
import re
import sys

MACRO = re.compile(r"^MACRO (\S+)\n(.*?)^END \1[ \t]*$", re.M | re.S)


def macros(path, flavour):
    """Each macro of a flavour's LEF, by its name without the flavour, with names and implants made neutral."""
    with open(path) as lef:
        text = lef.read()
    found = {}
    for match in MACRO.finditer(text):
        name, body = match.group(1), match.group(2)
        stem = re.sub(r"_ASAP7_75t_%s$" % flavour, "", name)
        if stem == name:
            continue
        body = re.sub(r"_ASAP7_75t_%s\b" % flavour, "_ASAP7_75t_X", body)
        body = re.sub(r"\b(?:SL|L|R)VT([NP])\b", r"VT\1", body)
        found[stem] = body.split("\n")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lvt", required=True, help="LEF of the L flavour")
    parser.add_argument("--rvt", required=True, help="LEF of the R flavour")
    parser.add_argument("--slvt", required=True, help="LEF of the SL flavour")
    args = parser.parse_args()
    views = {"L": macros(args.lvt, "L"), "R": macros(args.rvt, "R"), "SL": macros(args.slvt, "SL")}
    if not all(views.values()):
        empty = [flavour for flavour, found in views.items() if not found]
        print(f"FAIL flavours: no macro parsed in the {', '.join(empty)} LEF")
        return 1
    names = set(views["L"])
    for flavour in ("R", "SL"):
        if set(views[flavour]) != names:
            odd = sorted(names.symmetric_difference(views[flavour]))
            print(f"FAIL flavours: the L and {flavour} LEFs hold different cells, first {odd[0]}")
            return 1
    for stem in sorted(names):
        for flavour in ("R", "SL"):
            if views[flavour][stem] != views["L"][stem]:
                for line, (left, right) in enumerate(zip(views["L"][stem], views[flavour][stem])):
                    if left != right:
                        break
                print(f"FAIL flavours: {stem} differs between L and {flavour} at line {line + 1} of the macro: "
                      f"'{left.strip()}' against '{right.strip()}'")
                return 1
    print(f"PASS flavours: {len(names)} cells, their L, R and SL macros equal but for the implant layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
