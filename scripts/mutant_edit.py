#!/usr/bin/env python3
# Mutant copy of one RTL module

import glob
import os
import re
import sys


def main(source, case_dir, target):
    text = open(source).read()

    # Apply each NAME.find and NAME.replace pair in name order, each text exactly once
    edits = sorted(glob.glob(os.path.join(case_dir, "*.find")))
    if not edits:
        sys.exit("mutant_edit: no edit in %s" % case_dir)
    for find_file in edits:
        replace_file = find_file[:-len(".find")] + ".replace"
        find = open(find_file).read().rstrip("\n")
        replace = open(replace_file).read().rstrip("\n")
        count = text.count(find)
        if count != 1:
            sys.exit("mutant_edit: the text of %s occurs %d times in %s" % (find_file, count, source))
        text = text.replace(find, replace)

    # Rename the module to NAME_mutant
    names = re.findall(r"^module\s+(\w+)", text, re.MULTILINE)
    if len(names) != 1:
        sys.exit("mutant_edit: %s does not hold exactly one module" % source)
    text = re.sub(r"^module\s+%s\b" % names[0], "module %s_mutant" % names[0], text, flags=re.MULTILINE)
    with open(target, "w") as handle:
        handle.write(text)
    print("%s_mutant" % names[0])


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: mutant_edit.py SOURCE CASE_DIR TARGET")
    main(*sys.argv[1:])
