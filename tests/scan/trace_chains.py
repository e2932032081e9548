#!/usr/bin/env python3
"""Scan chain tracer for a flat demod netlist."""

import argparse
import os
import re
import sys

CHAINS = 8
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTERS = re.compile(r"^sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATES = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
MUXES = re.compile(r"^sky130_fd_sc_hd__mux2i?_\d+$")


def fail(message):
    print(f"trace_chains: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def output_pins(cell_models):
    """Output pin names of every kit cell and macro, from their Verilog models."""
    outputs = {}
    for path in cell_models:
        module = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\S+)\s*\(", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", line)
                if module and found:
                    for name in found.group(1).split(","):
                        outputs[module].add(name.strip())
                if re.match(r"\s*endmodule", line):
                    module = None
    return outputs


def read_netlist(path):
    """Instances as (cell, {pin: net}), port directions and assign aliases."""
    with open(path) as handle:
        text = handle.read()

    # Drop comments and attributes
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    body = None
    for name, content in modules:
        if name == "demod":
            body = content
    if body is None:
        fail(f"no module demod in {path}")

    instances = {}
    ports = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+)$", statement, flags=re.S)
        if found:
            for name in found.group(5).split(","):
                name = net_name(name)
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = found.group(1)
                else:
                    ports[name] = found.group(1)
            continue
        found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if found:
            aliases.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if found and not found.group(1) in ("wire", "reg", "supply0", "supply1", "tri"):
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", found.group(3)):
                if net.strip():
                    pins[pin] = net_name(net)
            instances[net_name(found.group(2))] = (found.group(1), pins)
    return instances, ports, aliases


class Netlist:
    def __init__(self, path, outputs):
        self.instances, self.ports, aliases = read_netlist(path)
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)

        # Driver of every net: an instance output or an input port
        self.driver = {}
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                unknown.add(cell)
                continue
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.add_driver(self.find(net), (name, pin))
        if unknown:
            fail(f"no model for cells: {' '.join(sorted(unknown))}")
        for port, direction in self.ports.items():
            if direction == "input":
                self.add_driver(self.find(port), ("port", port))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def add_driver(self, net, source):
        if net in self.driver:
            fail(f"net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def source_of(self, net):
        return self.driver.get(self.find(net))

    def through_buffers(self, net, inverted=0, depth=0):
        """Follow buffers and inverters back to the first other driver."""
        while depth < 200:
            source = self.source_of(net)
            if source is None or source[0] == "port":
                return source, inverted
            cell, pins = self.instances[source[0]]
            if BUFFERS.match(cell) and "A" in pins:
                net = pins["A"]
            elif INVERTERS.match(cell) and "A" in pins:
                net = pins["A"]
                inverted ^= 1
            else:
                return source, inverted
            depth += 1
        fail(f"buffer loop behind net {net}")

    def clock_edge(self, name):
        """Edge on which a flop captures in test mode: 0 rising, 1 falling."""
        cell, pins = self.instances[name]
        if "CLK" in pins:
            net, inverted = pins["CLK"], 0
        elif "CLK_N" in pins:
            net, inverted = pins["CLK_N"], 1
        else:
            fail(f"{name} ({cell}) has no clock pin")
        for _ in range(200):
            source, inverted = self.through_buffers(net, inverted)
            if source is None:
                fail(f"the clock of {name} has no driver")
            if source[0] == "port":
                if source[1] not in ("core_clk", "hclk"):
                    fail(f"the clock of {name} comes from port {source[1]} in test mode")
                return inverted, source[1]
            gate_cell, gate_pins = self.instances[source[0]]
            if CLOCK_GATES.match(gate_cell):
                net = gate_pins["CLK"]
            elif MUXES.match(gate_cell):
                # In test mode only the select leg from test_mode counts
                select, select_inverted = self.through_buffers(gate_pins["S"])
                if select != ("port", "test_mode"):
                    fail(f"clock mux {source[0]} of {name} is not selected by test_mode")
                net = gate_pins["A0" if select_inverted else "A1"]
                if gate_cell.startswith("sky130_fd_sc_hd__mux2i"):
                    inverted ^= 1
            else:
                fail(f"the clock of {name} passes {gate_cell} {source[0]}")
        fail(f"the clock of {name} is too deep to trace")


def trace(netlist):
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins or
                  re.match(r"^sky130_fd_sc_hd__s(e?df)", cell)}
    seen = {}
    chains = []
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        if netlist.ports.get(port) != "output":
            fail(f"no output port {port}")

        # Walk from the output back to the input, one flop at a time
        flops = []
        inverted = 0
        net = port
        while True:
            source, inverted = netlist.through_buffers(net, inverted)
            if source is None:
                fail(f"chain {index}: net {net} has no driver")
            if source[0] == "port":
                if source[1] != f"scan_in[{index}]":
                    fail(f"chain {index}: reaches port {source[1]} instead of scan_in[{index}]")
                break
            name, pin = source
            if name not in scan_flops:
                cell = netlist.instances[name][0]
                fail(f"chain {index}: net {net} is driven by {cell} {name}, not a scan flop")
            if name in seen:
                fail(f"chain {index}: flop {name} is already in chain {seen[name]}")
            seen[name] = index
            if pin == "Q_N":
                inverted ^= 1
            elif pin != "Q":
                fail(f"chain {index}: flop {name} drives the chain from pin {pin}")
            flops.append(name)
            if "SCD" not in netlist.instances[name][1]:
                fail(f"chain {index}: flop {name} has no SCD connection")
            net = netlist.instances[name][1]["SCD"]
        flops.reverse()
        if not flops:
            fail(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] with no flop")

        # Count the shift delay in half cycles from the edge after the input changes
        position = 0
        falling = 0
        clocks = set()
        for name in flops:
            edge, clock = netlist.clock_edge(name)
            clocks.add(clock)
            falling += edge
            if edge == 0:
                position += 2 if position % 2 == 0 else 1
            else:
                position += 1 if position % 2 == 0 else 2
        chains.append({"index": index, "length": len(flops), "delay": position // 2, "inverted": inverted,
                       "falling": falling, "clocks": " ".join(sorted(clocks)), "flops": flops})

    missing = sorted(scan_flops - set(seen))
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")
    return chains, len(scan_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file for the simulator arguments")
    parser.add_argument("--order", help="file for the flops of each chain, from scan_in to scan_out")
    arguments = parser.parse_args()

    library = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref")
    models = [os.path.join(library, "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")]
    for macro in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"):
        models.append(os.path.join(library, f"sky130_sram_macros/verilog/{macro}.v"))
    for path in models + [arguments.netlist]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    print(f"trace_chains: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, output_pins(models))
    print(f"trace_chains: {len(netlist.instances)} instances")
    chains, total = trace(netlist)

    print(f"trace_chains: {'chain':>5} {'flops':>6} {'falling':>7} {'delay':>6} {'inverted':>8}  clock")
    for chain in chains:
        print(f"trace_chains: {chain['index']:>5} {chain['length']:>6} {chain['falling']:>7} {chain['delay']:>6} "
              f"{chain['inverted']:>8}  {chain['clocks']}")
    print(f"trace_chains: {sum(chain['length'] for chain in chains)} of {total} scan flops in {CHAINS} chains")

    with open(arguments.plusargs, "w") as handle:
        for chain in chains:
            handle.write(f"+delay{chain['index']}={chain['delay']}\n+inverted{chain['index']}={chain['inverted']}\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for chain in chains:
                for position, name in enumerate(chain["flops"]):
                    handle.write(f"{chain['index']} {position} {name}\n")


if __name__ == "__main__":
    main()
