#!/usr/bin/env python3
"""The router's patches (RECT) in the regular wiring of a DEF, one a line: net layer x1 y1 x2 y2."""
import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.design).read_text()
    begin = text.index("\nNETS ")
    body = text[text.index("\n", begin + 1) + 1:text.index("\nEND NETS", begin)]
    lines = []
    for entry in re.split(r"(?m)^(?=    - )", body):
        if "RECT" not in entry:
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", entry)
        net = tokens[1]
        layer = None
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = tokens[index + 1]
                index += 2
                continue
            if token == "RECT":
                a, b, c, d = (int(value) for value in tokens[index + 2:index + 6])
                lines.append(f"{net} {layer} {x + a} {y + b} {x + c} {y + d}")
                index += 7
                continue
            if token == "(" and layer is not None:
                values = tokens[index + 1:tokens.index(")", index)]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                index = tokens.index(")", index) + 1
                continue
            index += 1
    pathlib.Path(arguments.out).write_text("\n".join(lines) + ("\n" if lines else ""))


if __name__ == "__main__":
    main()
