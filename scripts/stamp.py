#!/usr/bin/env python3
"""Content stamp for a build stage.

Writes a digest of the named files and settings to STAMP, and touches STAMP only when that
digest differs from the one already there. make then reruns a stage when its inputs' content
changes, not their dates.

    stamp.py STAMP [--set NAME=VALUE]... [FILE]...
"""

import hashlib
import os
import sys


def main():
    arguments = sys.argv[1:]
    if not arguments:
        sys.exit("usage: stamp.py STAMP [--set NAME=VALUE]... [FILE]...")
    stamp = arguments.pop(0)
    settings = []
    files = []
    while arguments:
        word = arguments.pop(0)
        if word == "--set":
            if not arguments:
                sys.exit("stamp.py: --set needs NAME=VALUE")
            settings.append(arguments.pop(0))
        else:
            files.append(word)

    lines = [f"setting {setting}" for setting in settings]
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: input {name} is missing")
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"file {digest} {name}")
    text = "\n".join(lines) + "\n"

    try:
        with open(stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    print(f"stamp.py: {stamp} changed", file=sys.stderr)


if __name__ == "__main__":
    main()
