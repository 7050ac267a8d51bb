#!/usr/bin/env python3
"""Farthest logic cell from a spare of each kind, against the kind's reach at the slow corner.

usage: spare_reach.py LIBERTY LOGIC_TSV SPARES_TSV SLEW_NS CAP_SCALE
The reach is the route that the kind can drive within both margins, from a 1.2 ns input edge, at
0.21 fF/um with a 2.4 fF load pin; a route is taken as 1.25 times the Manhattan distance.
"""
import re
import sys

WIRE_FF_PER_UM = 0.21
LOAD_PIN_FF = 2.4
DETOUR = 1.25
INPUT_SLEW_NS = 1.2


def block(text, start):
    opening = text.index("{", start)
    depth = 1
    index = opening + 1
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[opening:index]


def numbers(text):
    return [float(value) for value in text.split(",")]


def reach_um(liberty, cell, slew_ns, cap_scale):
    match = re.search(r'cell\s*\(\s*"?sky130_fd_sc_hd__%s"?\s*\)' % re.escape(cell), liberty)
    if not match:
        sys.exit(f"spare_reach: {cell} is not in the library")
    body = block(liberty, match.start())
    loads = []
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)', body):
        pin_body = block(body, pin.start())
        if not re.search(r'direction\s*:\s*"?output', pin_body):
            continue
        # a scan flop's test_cell repeats its pins without limits
        limit_match = re.search(r"max_capacitance\s*:\s*([0-9.eE+-]+)", pin_body)
        if not limit_match:
            continue
        limit = float(limit_match.group(1)) * cap_scale
        for table in re.finditer(r"(rise|fall)_transition\s*\(", pin_body):
            table_body = block(pin_body, table.start())
            slews = numbers(re.search(r'index_1\s*\(\s*"([^"]+)"', table_body).group(1))
            caps = numbers(re.search(r'index_2\s*\(\s*"([^"]+)"', table_body).group(1))
            values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S).group(1)
            rows = [numbers(row) for row in re.findall(r'"([^"]+)"', values)]
            low = max(i for i in range(len(slews) - 1) if slews[i] <= INPUT_SLEW_NS)
            share = (INPUT_SLEW_NS - slews[low]) / (slews[low + 1] - slews[low])
            row = [rows[low][j] + (rows[low + 1][j] - rows[low][j]) * share for j in range(len(caps))]
            load = caps[-1]
            for j in range(len(caps) - 1):
                if row[j] <= slew_ns <= row[j + 1]:
                    load = caps[j] + (caps[j + 1] - caps[j]) * (slew_ns - row[j]) / (row[j + 1] - row[j])
                    break
            loads.append(min(load, limit))
    if not loads:
        sys.exit(f"spare_reach: {cell} has no output transition table")
    return (min(loads) * 1000.0 - LOAD_PIN_FF) / WIRE_FF_PER_UM


def points(path):
    rows = []
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"spare_reach: line '{line.strip()}' of {path} does not have 3 fields")
            rows.append((fields[0], int(fields[1]), int(fields[2])))
    if not rows:
        sys.exit(f"spare_reach: {path} is empty")
    return rows


def main():
    liberty_path, logic_path, spares_path, slew_ns, cap_scale = sys.argv[1:6]
    with open(liberty_path) as channel:
        liberty = channel.read()
    logic = points(logic_path)
    spares = {}
    for kind, x, y in points(spares_path):
        spares.setdefault(kind, []).append((x, y))
    failures = 0
    for kind in sorted(spares):
        reach = reach_um(liberty, kind, float(slew_ns), float(cap_scale))
        farthest, name = 0, ""
        for cell, x, y in logic:
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in spares[kind])
            if nearest > farthest:
                farthest, name = nearest, cell
        route = farthest / 1000.0 * DETOUR
        verdict = "ok" if route <= reach else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} reach {kind:9s} {len(spares[kind]):4d} spares, farthest logic cell {farthest / 1000.0:6.1f} um "
              f"({name}), route {route:6.1f} um against a reach of {reach:6.1f} um")
    print(f"spare_reach: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
