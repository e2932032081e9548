#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists

Finds the registers that the patched RTL adds, the existing registers and
output ports whose logic reads them, and the fan-in cones of all of these in
the patched netlist. Writes a Tcl file of plain records that flow/eco_logic.tcl
turns into cells and connections on the released database.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
ASYNC_PINS = {"RESET_B", "SET_B"}
INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)
WIRE = re.compile(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)


def is_output(cell, pin):
    return pin in OUTPUT_PINS or ("sram" in cell and pin.startswith("dout"))


def is_register(cell):
    return any(kind in cell for kind in ("__df", "__sdf", "__edf", "__dl"))


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse(path):
    text = open(path).read()
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"eco_netlist: {path} has assign statements, which this script does not follow")
    cells = {}
    for match in INSTANCE.finditer(text):
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                bits = [strip(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = strip(net)
        cells[strip(match.group(2))] = (match.group(1), pins)
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    wires = set()
    for high, low, name in WIRE.findall(text):
        if high:
            wires.update(f"{strip(name)}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            wires.add(strip(name))
    return cells, ports, wires


def named(cell_name):
    return not cell_name.startswith("_")


def base_name(register):
    return register.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--scope", action="append", required=True,
                        help="instance of a module that the patch changes, such as u_ahb_regs")
    parser.add_argument("--output", required=True, help="Tcl records for flow/eco_logic.tcl")
    arguments = parser.parse_args()

    cells, ports, _ = parse(arguments.patched)
    released_cells, _, released_wires = parse(arguments.released)
    released_signals = released_wires | {base_name(name) for name, (cell, _) in released_cells.items() if is_register(cell)}
    print(f"eco_netlist: {len(cells)} cells in the patched netlist, {len(released_cells)} in the released one")

    # Index drivers and loads
    driver = {}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Find the new registers
    # A register is new when it lies in a changed module and its RTL signal
    # is neither a register nor a wire of the released netlist. Elsewhere,
    # synthesis of the patched RTL merges some equal registers under other
    # names (u_sample_fifo.write_binary[3] for write_gray[3]), and those are
    # no change.
    new_registers = sorted(
        name for name, (cell, _) in cells.items()
        if is_register(cell) and named(name) and base_name(name) not in released_signals
        and any(name.startswith(scope + ".") for scope in arguments.scope)
    )
    if not new_registers:
        sys.exit("eco_netlist: the patched netlist adds no register")
    for name in new_registers:
        print(f"eco_netlist: new register {name} ({cells[name][0]})")

    # Walk a data cone back to registers, ports and macros
    def cone(net, gates, leaves):
        if net not in driver:
            if ports.get(net) == "input":
                leaves.add(("port", net))
                return
            sys.exit(f"eco_netlist: net {net} has no driver")
        name, pin = driver[net]
        cell, pins = cells[name]
        if is_register(cell) or "sram" in cell:
            leaves.add(("register" if is_register(cell) else "macro", net))
            return
        if name in gates:
            return
        gates.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                cone(input_net, gates, leaves)

    def data_pins(name):
        cell, pins = cells[name]
        return [(pin, net) for pin, net in pins.items()
                if pin not in OUTPUT_PINS and pin not in CLOCK_PINS and pin not in ASYNC_PINS]

    # Find the endpoints whose logic reads a new register
    new_set = set(new_registers)
    endpoints = []
    for name, (cell, pins) in sorted(cells.items()):
        if not is_register(cell) or name in new_set:
            continue
        for pin, net in data_pins(name):
            gates, leaves = set(), set()
            cone(net, gates, leaves)
            if any(kind == "register" and driver[leaf][0] in new_set for kind, leaf in leaves):
                if name not in released_cells:
                    sys.exit(f"eco_netlist: changed register {name} is not in the released netlist")
                endpoints.append(("register", name, pin, net))
    for port, direction in sorted(ports.items()):
        if direction != "output" or port not in driver:
            continue
        gates, leaves = set(), set()
        cone(port, gates, leaves)
        if any(kind == "register" and driver[leaf][0] in new_set for kind, leaf in leaves):
            endpoints.append(("port", port, "", port))
    for kind, name, pin, _ in endpoints:
        print(f"eco_netlist: changed endpoint {kind} {name} {pin}".rstrip())

    # Collect the cones
    gates, leaves = set(), set()
    for name in new_registers:
        for _, net in data_pins(name):
            cone(net, gates, leaves)
    for _, _, _, net in endpoints:
        cone(net, gates, leaves)
    new_cells = sorted(gates) + new_registers
    print(f"eco_netlist: {len(gates)} gates and {len(new_registers)} registers to add, {len(leaves)} leaf nets")

    # Name the new nets
    net_names = {}
    for name in new_cells:
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS and net not in ports:
                net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"
    for _, _, _, net in endpoints:
        if net in ports:
            net_names.setdefault(net, f"{arguments.prefix}_net_{len(net_names)}")

    # Registers that take the same clock or reset on the same pin, for the
    # leaf search. A register that reads the net on another pin, such as a
    # reset synchronizer's data input, is no sibling.
    def siblings(net, pin):
        found = sorted(name for name, load_pin in loads.get(net, [])
                       if load_pin == pin and is_register(cells[name][0]) and named(name) and name in released_cells)
        if not found:
            sys.exit(f"eco_netlist: no released register takes net {net} on {pin}")
        return found

    def source(net):
        if net in net_names:
            return ["local", net_names[net]]
        if net in driver:
            name, pin = driver[net]
            if not named(name) or name not in released_cells:
                sys.exit(f"eco_netlist: leaf {name} is not a named cell of the released netlist")
            return ["register" if is_register(cells[name][0]) else "macro", name, pin]
        return ["port", net]

    def quoted(items):
        return " ".join("{" + item + "}" for item in items)

    # Write the records
    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by scripts/eco_netlist.py from {arguments.patched}\n")
        stream.write(f"# against {arguments.released}. Do not edit.\n")
        for name in new_cells:
            cell, pins = cells[name]
            kind = "register" if is_register(cell) else "gate"
            cell_name = name if kind == "register" else f"{arguments.prefix}_{new_cells.index(name)}"
            stream.write(f"eco_cell {kind} {quoted([cell_name, cell])}\n")
            for pin, net in sorted(pins.items()):
                if pin in OUTPUT_PINS:
                    if net in net_names:
                        stream.write(f"eco_drive {quoted([cell_name, pin, net_names[net]])}\n")
                elif pin in CLOCK_PINS:
                    stream.write(f"eco_clock {quoted([cell_name, pin])} {{{quoted(siblings(net, pin))}}}\n")
                elif pin in ASYNC_PINS:
                    stream.write(f"eco_reset {quoted([cell_name, pin])} {{{quoted(siblings(net, pin))}}}\n")
                else:
                    stream.write(f"eco_input {quoted([cell_name, pin])} {quoted(source(net))}\n")
        for kind, name, pin, net in endpoints:
            stream.write(f"eco_endpoint {quoted([kind, name, pin, net_names[net]])}\n")
    print(f"eco_netlist: {arguments.output}")


if __name__ == "__main__":
    main()
