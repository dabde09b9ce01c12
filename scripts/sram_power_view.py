#!/usr/bin/env python3
# ============================================================================
# sram_power_view.py         SRAM Liberty copy without internal power
# ============================================================================
"""Writes a run-time copy of the SRAM's Liberty view with every
internal_power group removed, so that sign-off takes the macro power from
the configuration's fixed figure alone."""

import re
import sys


def strip_internal_power(text):
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = None
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        if end is None:
            raise SystemExit("sram_power_view: unbalanced internal_power group")
        out.append(text[position:match.start()])
        position = end
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: sram_power_view.py SOURCE.lib OUTPUT.lib")
    with open(sys.argv[1]) as source:
        text = source.read()
    stripped, removed = strip_internal_power(text)
    if removed == 0:
        raise SystemExit("sram_power_view: no internal_power group in " + sys.argv[1])
    if stripped.count("{") != stripped.count("}"):
        raise SystemExit("sram_power_view: braces unbalanced after stripping")
    with open(sys.argv[2], "w") as output:
        output.write(stripped)
    print(f"sram_power_view: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
