#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ok(message):
    print(f"ok   {message}")


class Unreadable(Exception):
    pass


# netlist ports
def netlist_ports(path, top):
    ports = {}
    with open(path) as netlist:
        header = ""
        for line in netlist:
            if header or re.match(rf"\s*module\s+{re.escape(top)}\s*\(", line):
                header += line
                if ");" in line:
                    break
        if ");" not in header:
            raise Unreadable(f"{path} has no module {top}")
        names = re.findall(r"[^\s(),;]+", header[header.index("(") + 1:header.rindex(")")])
        for line in netlist:
            declaration = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if not declaration:
                if line.strip():
                    break
                continue
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                ports[f"{name}[{bit}]"] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if set(names) != declared:
        raise Unreadable(f"{path}: the header of {top} and its port declarations differ")
    with open(path, "rb") as netlist:
        netlist.seek(max(0, Path(path).stat().st_size - 200))
        if not netlist.read().decode(errors="replace").rstrip().endswith("endmodule"):
            raise Unreadable(f"{path} does not end with endmodule")
    return ports


# lef abstract
def lef_pins(path, top):
    pins = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro == top and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {}
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1]
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
    if macro is None or not pins:
        raise Unreadable(f"{path} has no pins of macro {top}")
    return pins


# liberty groups
token_pattern = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = token_pattern.match(text, position)
        if not match:
            raise Unreadable(f"cannot read Liberty text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path} ends early")
        token = tokens[position]
        if expected and token != expected:
            raise Unreadable(f"{path}: {expected} expected, {token} found")
        position += 1
        return token

    def group_body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take()
                group.attributes[name] = take().strip('"')
                # openroad's own models end the area line without a semicolon
                if tokens[position] == ";":
                    take()
                continue
            take("(")
            values = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    values.append(token.strip('"'))
            take(")")
            if tokens[position] == "{":
                take()
                child = Group(name, values)
                group_body(child)
                take("}")
                group.groups.append(child)
            else:
                if tokens[position] == ";":
                    take()
                group.attributes[name] = values

    kind = take()
    take("(")
    names = [take().strip('"')]
    take(")")
    take("{")
    library = Group(kind, names)
    try:
        group_body(library)
    except IndexError:
        raise Unreadable(f"{path} ends early")
    take("}")
    if kind != "library" or position != len(tokens):
        raise Unreadable(f"{path} is not one library group")
    return library


def liberty_pins(cell):
    pins = {}
    for holder in [cell] + cell.children("bus"):
        for pin in holder.children("pin"):
            for name in pin.names:
                pins[name] = pin
    return pins


def table_value(table, load):
    index = [float(value) for value in table.attributes["index_1"][0].split(",")]
    values = [float(value) for value in table.attributes["values"][0].split(",")]
    if len(index) != len(values) or len(index) < 2 or not index[0] <= load <= index[-1]:
        raise Unreadable(f"table of {len(values)} values on {len(index)} loads does not span {load} pF")
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    left = right - 1
    share = (load - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


# clock-to-output of each output and clock, the later of rise and fall
def clock_to_output(pins, load):
    delays = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            tables = timing.children("cell_rise") + timing.children("cell_fall")
            if not tables:
                raise Unreadable(f"{name} has a clock arc without delay tables")
            key = (name, timing.attributes["related_pin"], timing.attributes["timing_type"])
            delays[key] = max(table_value(table, load) for table in tables)
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="vpc_slice")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--load", type=float, default=0.020, help="output load in pF, as the block's SDC sets")
    parser.add_argument("views")
    options = parser.parse_args()
    folder = Path(options.views)
    top = options.top
    corners = [options.slow, options.typical, options.fast]

    # files
    files = {corner: folder / f"{top}_{corner}.lib" for corner in corners}
    files.update(lef=folder / f"{top}.lef", netlist=folder / f"{top}.v", gds=folder / f"{top}.gds")
    for path in files.values():
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    if failures:
        return
    ok(f"{len(files)} files in {folder}, " + ", ".join(f"{path.name} {path.stat().st_size} bytes" for path in files.values()))

    with open(files["gds"], "rb") as gds:
        start = gds.read(4)
        gds.seek(-4, 2)
        end = gds.read(4)
    if start != b"\x00\x06\x00\x02" or end != b"\x00\x04\x04\x00":
        fail(f"{files['gds'].name} does not open with a HEADER and close with an ENDLIB record")

    # ports
    try:
        ports = netlist_ports(files["netlist"], top)
    except Unreadable as problem:
        fail(str(problem))
        return
    ok(f"{files['netlist'].name}: {len(ports)} port bits, "
       f"{sum(d == 'input' for d in ports.values())} in and {sum(d == 'output' for d in ports.values())} out")

    try:
        lef = lef_pins(files["lef"], top)
    except Unreadable as problem:
        fail(str(problem))
        return
    supplies = {name for name, pin in lef.items() if pin.get("USE") in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(lef))
    extra = sorted(set(lef) - set(ports) - supplies)
    turned = sorted(name for name in set(ports) & set(lef) if lef[name].get("DIRECTION", "").lower() != ports[name])
    for problem, names in (("lacks", missing), ("has extra pins", extra), ("has the wrong direction on", turned)):
        if names:
            fail(f"{files['lef'].name} {problem} {len(names)}: {' '.join(names[:5])}")
    if not (missing or extra or turned):
        ok(f"{files['lef'].name}: every port, and supplies {' '.join(sorted(supplies))}")

    # liberty pins
    delays = {}
    for corner in corners:
        path = files[corner]
        try:
            library = parse_liberty(path)
            cells = [cell for cell in library.children("cell") if cell.names == [top]]
            if len(cells) != 1:
                raise Unreadable(f"{path.name} has {len(cells)} cells named {top}")
            pins = liberty_pins(cells[0])
            delays[corner] = clock_to_output(pins, options.load)
        except (Unreadable, KeyError, ValueError, IndexError) as problem:
            fail(f"{path.name}: {problem}")
            continue
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports) - supplies)
        turned = sorted(name for name in set(ports) & set(pins) if pins[name].attributes.get("direction") != ports[name])
        for problem, names in (("lacks", missing), ("has extra pins", extra), ("has the wrong direction on", turned)):
            if names:
                fail(f"{path.name} {problem} {len(names)}: {' '.join(names[:5])}")
        if not (missing or extra or turned):
            ok(f"{path.name}: {len(pins)} pins, every port and the supplies, {len(delays[corner])} clock-to-output arcs")

    # corner order
    if len(delays) == len(corners):
        before = len(failures)
        arcs = set(delays[options.slow])
        if not arcs:
            fail("the slow view has no clock-to-output arc")
        for corner in corners[1:]:
            if set(delays[corner]) != arcs:
                fail(f"the {corner} view's clock-to-output arcs differ from the {options.slow} view's")
        for faster, slower in zip(corners[1:], corners[:-1]):
            wrong = sorted(arc for arc in arcs & set(delays[faster]) & set(delays[slower])
                           if delays[faster][arc] >= delays[slower][arc])
            if wrong:
                name, clock, _ = wrong[0]
                fail(f"{len(wrong)} clock-to-output arcs at {faster} are not faster than at {slower}, such as "
                     f"{clock} to {name}: {delays[faster][wrong[0]]:.3f} against {delays[slower][wrong[0]]:.3f} ns")
        if arcs and len(failures) == before:
            ok(f"clock-to-output at {options.load * 1000:g} fF falls from {options.slow} to {options.fast} on every arc")
        if arcs:
            latest = max(arcs, key=lambda arc: delays[options.slow][arc])
            for corner in corners:
                values = [delays[corner][arc] for arc in arcs if arc in delays[corner]]
                print(f"     {corner}: clock-to-output {min(values):.3f} to {max(values):.3f} ns, "
                      f"{latest[1]} to {latest[0]} {delays[corner].get(latest, float('nan')):.3f} ns")


if __name__ == "__main__":
    try:
        main()
    except (OSError, Unreadable) as problem:
        fail(str(problem))
    if failures:
        print(f"check_views: {len(failures)} failures")
        sys.exit(1)
    print("check_views: pass")
