#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs.

The flow's own make compares dates, and a build folder that outlives its checkout keeps results
whose inputs may have changed since. A stamp holds the SHA-256 of every input file (path and
content), so a stage is redone when its inputs' content changes, whatever their dates.

    stage_stamp.py --stamp FILE --inputs PATH...            exit 0 if FILE matches, 1 if not
    stage_stamp.py --stamp FILE --inputs PATH... --record   write FILE
    stage_stamp.py --self-test

Directories count with every file below them. A missing input is an error (exit 2), never a match.
"""
import argparse
import hashlib
import os
import pathlib
import sys
import tempfile


def digest(inputs):
    files = []
    for name in inputs:
        path = pathlib.Path(name)
        if path.is_dir():
            files.extend(p for p in sorted(path.rglob("*")) if p.is_file() and "__pycache__" not in p.parts)
        elif path.is_file():
            files.append(path)
        else:
            raise FileNotFoundError(f"stage_stamp: no input {name}")
    total = hashlib.sha256()
    lines = []
    for path in files:
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        total.update(f"{path.as_posix()} {content}\n".encode())
        lines.append(f"{content}  {path.as_posix()}")
    return total.hexdigest(), lines


def run(stamp, inputs, record):
    value, lines = digest(inputs)
    stamp = pathlib.Path(stamp)
    if record:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n" + "\n".join(lines) + "\n")
        return 0
    if stamp.is_file() and stamp.read_text().split("\n", 1)[0] == value:
        return 0
    print(f"stage_stamp: {stamp.name} is stale or missing; the stage is redone")
    return 1


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        root = pathlib.Path(folder)
        (root / "in").mkdir()
        (root / "in" / "a.tcl").write_text("one\n")
        stamp = root / "stamp"
        inputs = [str(root / "in")]
        checks = [
            ("no stamp yet is stale", run(stamp, inputs, False) == 1),
            ("recorded", run(stamp, inputs, True) == 0),
            ("unchanged input matches", run(stamp, inputs, False) == 0),
        ]
        os.utime(root / "in" / "a.tcl", (0, 0))
        checks.append(("an older date alone still matches", run(stamp, inputs, False) == 0))
        (root / "in" / "a.tcl").write_text("two\n")
        checks.append(("changed content is stale", run(stamp, inputs, False) == 1))
        try:
            run(stamp, [str(root / "missing")], False)
            checks.append(("a missing input is an error", False))
        except FileNotFoundError:
            checks.append(("a missing input is an error", True))
    for name, ok in checks:
        print(f"{'ok  ' if ok else 'FAIL'} {name}")
    return 0 if all(ok for _, ok in checks) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stamp")
    parser.add_argument("--inputs", nargs="+")
    parser.add_argument("--record", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.stamp or not args.inputs:
        parser.error("--stamp and --inputs are needed")
    try:
        return run(args.stamp, args.inputs, args.record)
    except FileNotFoundError as error:
        print(error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
