#!/usr/bin/env python3
"""Copies an RTL file with more stages in one named synchronizer, for the late-alive check."""

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: delay_sync.py SOURCE INSTANCE EXTRA_STAGES TARGET")
source, instance, extra, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

with open(source) as handle:
    text = handle.read()

pattern = re.compile(r"eru_sync #\(\.STAGES\((\d+)\)\) " + re.escape(instance) + r" \(")
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} synchronizers named {instance}, expected exactly one")
stages = int(found[0])
text = pattern.sub(f"eru_sync #(.STAGES({stages + extra})) {instance} (", text)

with open(target, "w") as handle:
    handle.write(text)
print(f"{instance}: {stages} stages in {source}, {stages + extra} in {target}")
