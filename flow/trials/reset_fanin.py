#!/usr/bin/env python3
# registers on the asynchronous core reset near a memory pin, by register stages; the SRAM counts as one stage
# from its read pins to its read data, and a clock gate's enable as an input of the registers it clocks
import collections
import json
import sys

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$_AND_", "$_OR_", "$_NOT_"}
REGISTERS = {"$dff", "$aldff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$dffsr"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE = "sky130_fd_sc_hd__sdlclkp_4"
WRITE_PINS = ("csb0", "addr0", "din0")
READ_PINS = ("csb1", "addr1")

netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["vpc_slice"]
cells = module["cells"]

# bit -> (cell, port, index)
driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "output":
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    driver[bit] = (name, port, index)

bit_names = {}
for net, info in module["netnames"].items():
    for index, bit in enumerate(info["bits"]):
        if isinstance(bit, int) and (bit not in bit_names or net.count(".") < bit_names[bit][0].count(".")):
            bit_names[bit] = (net, index)


def label(bit):
    net, index = bit_names.get(bit, ("?", 0))
    width = len(module["netnames"].get(net, {"bits": [0]})["bits"])
    return net if width == 1 else "%s[%d]" % (net, index)


def comb_inputs(name, port, index):
    cell = cells[name]
    inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
    if cell["type"] in BITWISE:
        return [cell["connections"][p][index] if len(cell["connections"][p]) > index else cell["connections"][p][-1]
                for p in inputs]
    if cell["type"] in ("$mux", "$_MUX_"):
        return [cell["connections"]["A"][index], cell["connections"]["B"][index]] + cell["connections"]["S"]
    return [bit for p in inputs for bit in cell["connections"][p]]


cone_memo = {}


def sources(bit):
    """register, SRAM or port bits that reach bit through combinational cells only"""
    if bit in cone_memo:
        return cone_memo[bit]
    found, stack, seen = set(), [bit], set()
    while stack:
        b = stack.pop()
        if not isinstance(b, int) or b in seen:
            continue
        seen.add(b)
        if b not in driver:
            found.add(("port", b))
            continue
        name, port, index = driver[b]
        kind = cells[name]["type"]
        if kind in REGISTERS or kind == SRAM:
            found.add((name, b))
        elif kind in (GATE, "sky130_fd_sc_hd__conb_1"):
            continue
        else:
            stack.extend(comb_inputs(name, port, index))
    cone_memo[bit] = found
    return found


def register_inputs(name, bit):
    """input bits of the register bit or SRAM output bit: D, and the enable of the clock gate it hangs on"""
    cell = cells[name]
    if cell["type"] == SRAM:
        return [b for p in ("csb1", "addr1") for b in cell["connections"][p]]
    index = cell["connections"]["Q"].index(bit)
    inputs = [cell["connections"]["D"][index]]
    if cell["type"] in ("$dffe", "$adffe", "$sdffe"):
        inputs += cell["connections"]["EN"]
    clock = cell["connections"]["CLK"][0]
    if clock in driver and cells[driver[clock][0]]["type"] == GATE:
        gate = cells[driver[clock][0]]
        inputs += gate["connections"]["GATE"] + gate["connections"]["SCE"]
    return inputs


def asynchronous(name):
    """a register cleared asynchronously by the core reset's synchronizer (core_rst_n_sync), not by stop"""
    cell = cells[name]
    if cell["type"] not in ("$aldff", "$adff", "$adffe"):
        return False
    pin = "ALOAD" if cell["type"] == "$aldff" else "ARST"
    bits = cell["connections"][pin]
    return any("core_rst_n_sync" in label(b) for b in bits) or any(
        "core_rst_n_sync" in label(s[1]) or "u_core_reset_sync" in s[0] for b in bits for s in sources(b))


# breadth-first walk from the SRAM pins; depth counts register stages, 0 is a combinational path to the pin
def walk(pins):
    depth = {}
    frontier = collections.deque()
    for name, cell in cells.items():
        if cell["type"] == SRAM:
            for pin in pins:
                for bit in cell["connections"][pin]:
                    for source in sources(bit):
                        if source not in depth:
                            depth[source] = 0
                            frontier.append(source)
    while frontier:
        source = frontier.popleft()
        name, bit = source
        if name == "port":
            continue
        for b in register_inputs(name, bit):
            for upstream in sources(b):
                if upstream not in depth:
                    depth[upstream] = depth[source] + 1
                    frontier.append(upstream)
    return depth


limit = int(sys.argv[2]) if len(sys.argv) > 2 else 3
for title, pins in (("write pins", WRITE_PINS), ("read pins", READ_PINS)):
    depth = walk(pins)
    rows = sorted({(d, label(bit)) for (name, bit), d in depth.items()
                   if name != "port" and asynchronous(name) and d <= limit})
    print("%s: registers on the asynchronous core reset within %d register stages" % (title, limit))
    for d, net in rows:
        print("  %d  %s" % (d, net))
    print("  %d found" % len(rows))
