#!/usr/bin/env python3
"""Flow library block-name check."""
import argparse
import re
import sys
from pathlib import Path


def block_names(block, rtl_dir, setup):
    """Collect the names that belong to the block: its name, modules, top ports and memories."""
    names = {block}
    for source in sorted(Path(rtl_dir).glob("*.sv")):
        text = source.read_text()
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        if re.search(rf"^\s*module\s+{re.escape(block)}\b", text, re.M):
            names.update(re.findall(r"^\s*(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.M))
    macros = re.search(r"set design\(macros\)\s+\{([^}]*)\}", Path(setup).read_text())
    if macros:
        names.update(macros.group(1).split())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--library", default="flow/lib")
    args = parser.parse_args()

    names = block_names(args.block, args.rtl, args.setup)
    if len(names) < 3:
        print(f"FAIL lib_names: only {len(names)} block names found, the RTL or setup file was not read")
        return 1
    print(f"lib_names: {len(names)} names of {args.block} (modules, top ports, memories)")

    # Look for each name as a whole word in the library's code
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
    files = sorted(path for path in Path(args.library).rglob("*")
                   if path.is_file() and path.suffix in {".tcl", ".mk", ".py", ".script", ".sh"})
    if not files:
        print(f"FAIL lib_names: no code files in {args.library}")
        return 1
    found = 0
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            for match in pattern.finditer(line):
                print(f"FAIL lib_names: {path}:{number} names {match.group(1)}")
                found += 1
    if found:
        return 1
    print(f"PASS lib_names: {len(files)} files of {args.library} name nothing of {args.block}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
