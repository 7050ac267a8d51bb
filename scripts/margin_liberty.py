#!/usr/bin/env python3
"""Writes a run-time copy of a Liberty file with every max_capacitance scaled, for the margin view."""
import re
import sys

source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
count = 0


def scaled(match):
    global count
    count += 1
    return f"{match.group(1)}{float(match.group(2)) * scale:.6f}"


with open(source) as channel:
    text = channel.read()
text = re.sub(r"(\bmax_capacitance\s*:\s*)([0-9.eE+-]+)", scaled, text)
if count == 0:
    sys.exit(f"no max_capacitance in {source}")
with open(target, "w") as channel:
    channel.write(text)
print(f"margin_liberty: {count} limits scaled by {scale} into {target}")
