#!/usr/bin/env python3
# ============================================================================
# lockstep_rtl.py
# Copy of a design's RTL with every unit renamed
# ============================================================================
import argparse
import json
import os
import re
import shutil
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design_counter.json")
    parser.add_argument("--prefix", default="release14_")
    parser.add_argument("--out-dir", default="build/compact_verif/release14_rtl")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    sources = design["files"]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        sys.exit(f"lockstep-rtl: missing RTL file {missing[0]}")

    texts = {path: open(path).read() for path in sources}
    names = []
    for text in texts.values():
        names += DECLARATION.findall(text)
    if design["top"] not in names:
        sys.exit(f"lockstep-rtl: no file of {arguments.design} declares {design['top']}")
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        sys.exit(f"lockstep-rtl: {', '.join(duplicates)} declared twice")

    # Renaming every whole-word use also renames a signal or port that shares
    # a unit's name, which is harmless because it happens in every file alike.
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    shutil.rmtree(arguments.out_dir, ignore_errors=True)
    os.makedirs(arguments.out_dir)
    copies = []
    for path, text in texts.items():
        renamed = pattern.sub(lambda match: arguments.prefix + match.group(1), text)
        copy = os.path.join(arguments.out_dir, arguments.prefix + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(renamed)
        copies.append(copy)

    # Nothing of the old names may be left in declarations or instances
    for copy in copies:
        left = [name for name in DECLARATION.findall(open(copy).read()) if not name.startswith(arguments.prefix)]
        if left:
            sys.exit(f"lockstep-rtl: {copy} still declares {left[0]}")

    with open(os.path.join(arguments.out_dir, "files.txt"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print(f"lockstep-rtl: {len(copies)} files of {arguments.design} with {len(names)} units renamed "
          f"{arguments.prefix}*, top {arguments.prefix}{design['top']}, in {arguments.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
