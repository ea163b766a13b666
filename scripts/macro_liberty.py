#!/usr/bin/env python3
import re
import sys


def strip_groups(text, name):
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\([^)]*\)\s*\{", re.M)
    out = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out)
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        position = len(text) if end < 0 else end + 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_liberty.py SOURCE.lib TARGET.lib")
    with open(sys.argv[1]) as source:
        text = source.read()

    # The generator's power figures are placeholders. Power and IR analysis add
    # a fixed figure for each macro instead, so none may remain in the view.
    text = strip_groups(text, "internal_power")
    text = strip_groups(text, "leakage_power")
    text, count = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;\n", "", text, flags=re.M)

    left = re.search(r"^[ \t]*(internal_power|leakage_power|cell_leakage_power)\b", text, re.M)
    if left or count != 1:
        sys.exit("macro_liberty.py: power groups left in " + sys.argv[1])
    if text.count("{") != text.count("}"):
        sys.exit("macro_liberty.py: unbalanced braces after cleaning")

    with open(sys.argv[2], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
