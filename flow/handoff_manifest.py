#!/usr/bin/env python3
"""Manifest of the hand-off views: where they come from and a checksum of each.

    handoff_manifest.py DIR RUN DATABASE [NAME=VALUE]... -- VIEW=DESCRIPTION...
"""

import hashlib
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments or len(arguments) < 4:
        sys.exit(__doc__.strip())
    split = arguments.index("--")
    folder, run, database = arguments[:3]
    settings = [item.split("=", 1) for item in arguments[3:split]]
    views = [item.split("=", 1) for item in arguments[split + 1:]]

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()

    lines = [
        "# Hand-off views of the eru block, written by make handoff",
        f"commit {commit}{' with local changes' if changed else ''}",
        f"signoff_run {run}",
        f"database {database} sha256 {digest(database)}",
    ]
    lines += [f"{name} {value}" for name, value in settings]
    lines.append("")
    lines.append("# view, bytes, sha256, contents")
    for name, description in views:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        lines.append(f"{name} {os.path.getsize(path)} {digest(path)} {description}")

    with open(os.path.join(folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"handoff: {line}" for line in lines if line and not line.startswith("#")))


if __name__ == "__main__":
    main()
