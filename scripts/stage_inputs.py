#!/usr/bin/env python3
"""Print the files that a flow stage reads: its scripts, what they source, and the SDC."""

import re
import sys
from pathlib import Path

SOURCED = re.compile(r"^\s*source\s+(\S+)", re.M)
CONSTRAINTS = re.compile(r"constraints/[\w$:().{}]+\.sdc")


def expand(text, level):
    for pattern in (r"\$::env\(LEVEL\)", r"\$\{?level\}?"):
        text = re.sub(pattern, level, text)
    return text


def main():
    level, scripts = sys.argv[1], sys.argv[2:]
    found, queue = set(), list(scripts)
    while queue:
        name = queue.pop()
        if name in found:
            continue
        found.add(name)
        path = Path(name)
        if not path.exists() or path.suffix != ".tcl":
            continue
        text = expand(path.read_text(), level)
        for target in SOURCED.findall(text) + CONSTRAINTS.findall(text):
            if target.startswith(("flow/", "constraints/")):
                queue.append(target)
    print(" ".join(sorted(found)))


if __name__ == "__main__":
    main()
