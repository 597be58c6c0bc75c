#!/usr/bin/env python3
"""Print the spine's RTL files, with a port-only stub standing in for the hardened partition."""

import argparse
import re
import sys
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
WORD = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")
HEADER = re.compile(r"module\s+(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="pimc_top")
    parser.add_argument("--partition", default="pimc_branch")
    parser.add_argument("--stub", required=True, help="where the partition's stub is written")
    args = parser.parse_args()

    sources = {path.stem: path for path in sorted(Path(args.rtl).glob("*.sv"))}
    for name in (args.top, args.partition):
        if name not in sources:
            sys.exit(f"spine_rtl: {name}.sv not found in {args.rtl}")

    # the partition is a Liberty cell at this level, so its parameters and body stay out
    text = COMMENT.sub(" ", sources[args.partition].read_text())
    header = HEADER.search(text)
    if not header or header[1] != args.partition:
        sys.exit(f"spine_rtl: no module header in {sources[args.partition]}")
    stub = Path(args.stub)
    stub.parent.mkdir(parents=True, exist_ok=True)
    body = f"module {args.partition} ({header[3].rstrip()}\n);\nendmodule\n"
    if not stub.exists() or stub.read_text() != body:
        stub.write_text(body)

    needed, pending = [], [args.top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        words = set(WORD.findall(COMMENT.sub(" ", sources[name].read_text())))
        pending += sorted(word for word in words if word in sources and word not in needed and word != args.partition)

    print(" ".join([str(sources[name].resolve()) for name in sorted(needed)] + [str(stub.resolve())]))


if __name__ == "__main__":
    main()
