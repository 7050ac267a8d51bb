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


# die and abstract outline
def def_die(path):
    units = None
    with open(path) as design:
        for line in design:
            words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise Unreadable(f"{path} gives DIEAREA before its units")
                xs = [float(value) / units for value in words[1::2]]
                ys = [float(value) / units for value in words[2::2]]
                return max(xs) - min(xs), max(ys) - min(ys)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise Unreadable(f"{path} has no DIEAREA")


def lef_size(path, top):
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro == top and words[:1] == ["SIZE"]:
            if len(words) < 4 or words[2] != "BY":
                raise Unreadable(f"{path}: cannot read {line.strip()}")
            return float(words[1]), float(words[3])
    raise Unreadable(f"{path} gives no SIZE for macro {top}")


# supply connections in a netlist
def supply_pins(path):
    counts = {"VPWR": 0, "VGND": 0}
    pattern = re.compile(r"\.(VPWR|VGND)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            for name in pattern.findall(line):
                counts[name] += 1
    return counts


# port checks of the slow model, against the timer's figures from the same session
def input_checks(pins):
    checks = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in ("setup_rising", "hold_rising"):
                continue
            values = []
            for table in timing.children("rise_constraint") + timing.children("fall_constraint"):
                if table.names != ["scalar"]:
                    raise Unreadable(f"{name} has a {kind} table where a scalar is expected")
                values.append(float(table.attributes["values"][0]))
            if not values:
                raise Unreadable(f"{name} has a {kind} arc without values")
            checks[(name, timing.attributes["related_pin"], kind)] = max(values)
    return checks


def timer_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 5 or words[0] not in ("setup_rising", "hold_rising", "rising_edge"):
            raise Unreadable(f"{path}:{number}: cannot read {line.strip()}")
        figures[(words[1], words[2], words[0])] = float(words[3])
    if {kind for _, _, kind in figures} != {"setup_rising", "hold_rising", "rising_edge"}:
        raise Unreadable(f"{path} lacks a setup, hold or clock-to-output figure")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="vpc_slice")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--load", type=float, default=0.020, help="output load in pF, as the block's SDC sets")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF that gives the die")
    parser.add_argument("--figures", required=True, help="port arcs from report_checks at the slow corner")
    parser.add_argument("--outline", required=True, help="the die fixed at RTL freeze, WIDTHxHEIGHT in um")
    parser.add_argument("--size-tolerance", type=float, default=0.001, help="um")
    parser.add_argument("--timing-tolerance", type=float, default=0.02, help="ns, model against report_checks")
    parser.add_argument("views")
    options = parser.parse_args()
    folder = Path(options.views)
    top = options.top
    corners = [options.slow, options.typical, options.fast]

    # files
    files = {corner: folder / f"{top}_{corner}.lib" for corner in corners}
    files.update(lef=folder / f"{top}.lef", netlist=folder / f"{top}.v", gds=folder / f"{top}.gds")
    files.update(power=folder / f"{top}_power.v")
    files.update({f"spef {corner}": folder / f"{top}_{corner}.spef" for corner in corners})
    files.update({f"sdc {mode}": folder / f"{top}.{mode}.sdc" for mode in ("func", "shift")})
    files.update({"ihp netlist": folder / "ihp" / f"{top}_ihp.v", "ihp timing": folder / "ihp" / f"{top}_ihp_timing.txt",
                  "ihp settings": folder / "ihp" / "config.mk"})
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

    # spef headers
    for corner in corners:
        path = files[f"spef {corner}"]
        with open(path, errors="replace") as spef:
            head = spef.read(2000)
        if not head.startswith("*SPEF") or f'*DESIGN "{top}"' not in head:
            fail(f"{path.name} does not open with the SPEF header of {top}")

    # hand-off constraints
    before = len(failures)
    for mode in ("func", "shift"):
        path = files[f"sdc {mode}"]
        text = path.read_text()
        problems = []
        if not re.match(rf"# {top} {mode} .*generated by make views", text):
            problems.append("no generated title line")
        if re.search(r"^\s*source\s", text, re.M):
            problems.append("a source command")
        if "at_mean_arrival" in text:
            problems.append("an unresolved at_mean_arrival")
        for clock in ("core_clk", "fab_clk"):
            if not re.search(rf"^create_clock -name {clock} ", text, re.M):
                problems.append(f"no create_clock of {clock}")
        if problems:
            fail(f"{path.name} is not a self-contained copy: {', '.join(problems)}")
    if len(failures) == before:
        ok(f"{top}.func.sdc and {top}.shift.sdc stand alone, with both clocks")

    # ihp reference
    netlist = files["ihp netlist"].read_text(errors="replace")
    if not re.search(rf"^module {re.escape(top)}\s*\(", netlist, re.M):
        fail(f"{files['ihp netlist'].name} has no module {top}")
    report = files["ihp timing"].read_text(errors="replace")
    sections = [r"^worst setup slack core_clk: \S+ ns .*slow_1p08V_125C", r"^worst setup slack fab_clk: \S+ ns .*slow_1p08V_125C",
                r"^worst hold elsewhere at slow: ", r"^Path Type: min", r"^IHP TIMING (PASS|FAIL)"]
    absent = [section for section in sections if not re.search(section, report, re.M)]
    if absent:
        fail(f"{files['ihp timing'].name} lacks {len(absent)} sections, such as {absent[0]}")
    else:
        verdict = re.search(r"^IHP TIMING .*", report, re.M).group()
        ok(f"ihp/: netlist of {top}, timing report at slow_1p08V_125C ({verdict}), and config.mk")

    # supplies in the netlists
    plain = supply_pins(files["netlist"])
    power = supply_pins(files["power"])
    if sum(plain.values()):
        fail(f"{files['netlist'].name} has {plain['VPWR']} VPWR and {plain['VGND']} VGND connections")
    if not (power["VPWR"] and power["VGND"]):
        fail(f"{files['power'].name} has {power['VPWR']} VPWR and {power['VGND']} VGND connections")
    if not sum(plain.values()) and power["VPWR"] and power["VGND"]:
        ok(f"{files['power'].name}: {power['VPWR']} VPWR and {power['VGND']} VGND connections, none in {files['netlist'].name}")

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

    # outline
    try:
        die = def_die(options.design)
        size = lef_size(files["lef"], top)
    except Unreadable as problem:
        fail(str(problem))
    else:
        if max(abs(a - b) for a, b in zip(die, size)) > options.size_tolerance:
            fail(f"{files['lef'].name} SIZE {size[0]:g} BY {size[1]:g} differs from the die {die[0]:g} by {die[1]:g} um")
        else:
            ok(f"{files['lef'].name}: SIZE {size[0]:g} BY {size[1]:g} um, the die within {options.size_tolerance:g} um")
        # the top level places the block by its outline, so every revision keeps the frozen one
        frozen = [float(value) for value in options.outline.split("x")]
        if max(abs(a - b) for a, b in zip(die, frozen)) > options.size_tolerance:
            fail(f"the die {die[0]:g} by {die[1]:g} um differs from the outline fixed at RTL freeze, {frozen[0]:g} by {frozen[1]:g} um")
        else:
            ok(f"the die is the outline fixed at RTL freeze, {frozen[0]:g} by {frozen[1]:g} um")

    # liberty pins
    delays = {}
    checks = {}
    pin_groups = {}
    for corner in corners:
        path = files[corner]
        try:
            library = parse_liberty(path)
            cells = [cell for cell in library.children("cell") if cell.names == [top]]
            if len(cells) != 1:
                raise Unreadable(f"{path.name} has {len(cells)} cells named {top}")
            pins = liberty_pins(cells[0])
            delays[corner] = clock_to_output(pins, options.load)
            checks[corner] = input_checks(pins)
            pin_groups[corner] = pins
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

    # slow model against the timer
    if options.slow in delays:
        try:
            figures = timer_figures(options.figures)
        except Unreadable as problem:
            fail(str(problem))
            return
        # the tables are indexed by the whole output net, so the block's own wire, given as the pin's
        # capacitance, is added to the sdc's load as the timer adds it
        model = dict(checks[options.slow])
        pins = pin_groups[options.slow]
        for pin, clock, kind in figures:
            if kind == "rising_edge" and pin in pins:
                try:
                    total = options.load + float(pins[pin].attributes.get("capacitance", 0.0))
                    arcs = clock_to_output({pin: pins[pin]}, total)
                except (Unreadable, ValueError) as problem:
                    fail(f"{files[options.slow].name} {pin}: {problem}")
                    continue
                model.update(arcs)
        before = len(failures)
        for arc, timer in sorted(figures.items()):
            pin, clock, kind = arc
            tolerance = options.timing_tolerance
            if arc not in model:
                fail(f"{files[options.slow].name} has no {kind} arc from {clock} at {pin}")
                continue
            difference = model[arc] - timer
            line = f"{kind} {clock} {pin}: model {model[arc]:.4f}, report_checks {timer:.4f} ns"
            if abs(difference) > tolerance:
                fail(f"{line}, {difference:+.4f} ns is beyond {tolerance:g} ns")
            else:
                print(f"     {line}, {difference:+.4f} ns")
        if len(failures) == before:
            ok(f"{len(figures)} arcs of {files[options.slow].name} agree with report_checks "
               f"within {options.timing_tolerance:g} ns")


if __name__ == "__main__":
    try:
        main()
    except (OSError, Unreadable) as problem:
        fail(str(problem))
    if failures:
        print(f"check_views: {len(failures)} failures")
        sys.exit(1)
    print("check_views: pass")
