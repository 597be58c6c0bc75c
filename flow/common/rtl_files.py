#!/usr/bin/env python3
"""Print the RTL files that a top module needs, one module per file."""

import argparse
import re
import sys
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
WORD = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl", help="folder with NAME.sv for each module NAME")
    args = parser.parse_args()

    sources = {path.stem: path for path in sorted(Path(args.rtl).glob("*.sv"))}
    if args.top not in sources:
        sys.exit(f"rtl_files: {args.top}.sv not found in {args.rtl}")

    # modules and packages are found by name, since each file holds one of them
    needed = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        text = COMMENT.sub(" ", sources[name].read_text())
        for word in set(WORD.findall(text)):
            if word in sources and word not in needed:
                pending.append(word)

    print(" ".join(str(sources[name].resolve()) for name in sorted(needed)))


if __name__ == "__main__":
    main()
