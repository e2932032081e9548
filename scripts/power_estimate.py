#!/usr/bin/env python3
# Workload power estimate: netlist and activity

import argparse
import re
import sys

SRAMS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


def fail(message):
    print(f"power_estimate: FAIL, {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


class Statement:
    def __init__(self, tokens, line):
        self.tokens = tokens
        self.line = line
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"netlist line {self.line}: expected {expected or 'a token'}, found {token}")
        self.position += 1
        return token


def statements(path):
    tokens, line, start = [], 1, 1
    with open(path) as file:
        for number, text in enumerate(file, 1):
            text = text.split("//", 1)[0]
            for token in TOKEN.findall(text):
                if not tokens:
                    start = number
                tokens.append(token)
                if token == ";" or (token == "endmodule" and len(tokens) == 1):
                    yield Statement(tokens, start)
                    tokens = []
    if tokens:
        fail(f"netlist line {start}: statement without an end")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    # List the bits of a vector, most significant first
    def bits(self, name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def declared(self, name):
        if name in self.widths:
            return self.widths[name]
        if name in self.wires:
            return self.wires[name]
        return "missing"

    def expression(self, statement):
        token = statement.peek()
        if token == "{":
            statement.take("{")
            parts = []
            while True:
                parts.extend(self.expression(statement))
                if statement.peek() == ",":
                    statement.take(",")
                    continue
                statement.take("}")
                return parts
        if token is None or token in ")};,":
            fail(f"netlist line {statement.line}: empty expression")
        if "'" in token:
            statement.take()
            return [("constant", token)]
        name = plain(statement.take())
        width = self.declared(name)
        if width == "missing":
            fail(f"netlist line {statement.line}: undeclared net {name}")
        if statement.peek() == "[":
            statement.take("[")
            high = int(statement.take())
            low = high
            if statement.peek() == ":":
                statement.take(":")
                low = int(statement.take())
            statement.take("]")
            return [("net", bit) for bit in self.bits(name, (high, low))]
        return [("net", bit) for bit in self.bits(name, width)]

    def range(self, statement):
        if statement.peek() != "[":
            return None
        statement.take("[")
        high = int(statement.take())
        statement.take(":")
        low = int(statement.take())
        statement.take("]")
        return (high, low)

    def read(self, path):
        for statement in statements(path):
            head = statement.peek()
            if head == "module":
                statement.take()
                self.module = plain(statement.take())
                statement.take("(")
                while statement.peek() != ")":
                    self.ports.append(plain(statement.take()))
                    if statement.peek() == ",":
                        statement.take(",")
                statement.take(")")
                statement.take(";")
            elif head in ("input", "output", "inout"):
                statement.take()
                width = self.range(statement)
                while statement.peek() != ";":
                    name = plain(statement.take())
                    self.directions[name] = head
                    self.widths[name] = width
                    if statement.peek() == ",":
                        statement.take(",")
                statement.take(";")
            elif head == "wire":
                statement.take()
                width = self.range(statement)
                while statement.peek() != ";":
                    name = plain(statement.take())
                    if name not in self.widths:
                        self.wires[name] = width
                    if statement.peek() == ",":
                        statement.take(",")
                statement.take(";")
            elif head == "assign":
                statement.take()
                left = self.expression(statement)
                statement.take("=")
                right = self.expression(statement)
                statement.take(";")
                if len(left) != len(right):
                    fail(f"netlist line {statement.line}: assign of {len(right)} bits to {len(left)}")
                self.assigns.append((left, right))
            elif head == "endmodule":
                pass
            else:
                cell = statement.take()
                name = statement.take()
                statement.take("(")
                pins = []
                while statement.peek() != ")":
                    statement.take(".")
                    pin = statement.take()
                    statement.take("(")
                    bits = [] if statement.peek() == ")" else self.expression(statement)
                    statement.take(")")
                    pins.append((pin, bits))
                    if statement.peek() == ",":
                        statement.take(",")
                statement.take(")")
                statement.take(";")
                self.instances.append((cell, name, pins))
        if self.module is None or not self.instances:
            fail(f"{path} has no module with instances")

    def port_bits(self):
        found = set()
        for name in self.ports:
            found.update(self.bits(name, self.widths[name]))
        return found


# Rewrite the netlist with one short name for each internal net bit
def command_netlist(arguments):
    netlist = Netlist()
    netlist.read(arguments.input)
    ports = netlist.port_bits()
    names = {}

    def short(bit):
        kind, name = bit
        if kind == "constant":
            return name
        if name in ports:
            return name
        if name not in names:
            names[name] = f"n{len(names)}"
        return names[name]

    def joined(bits):
        return "{" + ", ".join(short(bit) for bit in bits) + "}"

    srams = 0
    with open(arguments.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write(f"module {netlist.module} ({', '.join(netlist.ports)});\n")
        for name in netlist.ports:
            width = netlist.widths[name]
            vector = f"[{width[0]}:{width[1]}] " if width else ""
            out.write(f"  {netlist.directions[name]} {vector}{name};\n")
        body = []
        for cell, name, pins in netlist.instances:
            connections = ", ".join(f".{pin}({joined(bits)})" if bits else f".{pin}()" for pin, bits in pins)
            # The kit's SRAM models print every access unless VERBOSE is 0
            override = " #(.VERBOSE(0))" if cell in SRAMS else ""
            srams += cell in SRAMS
            body.append(f"  {cell}{override} {name} ({connections});\n")
        for left, right in netlist.assigns:
            body.append(f"  assign {joined(left)} = {joined(right)};\n")
        for short_name in names.values():
            out.write(f"  wire {short_name};\n")
        out.writelines(body)
        out.write("endmodule\n")

    with open(arguments.nets, "w") as out:
        for bit in sorted(ports):
            out.write(f"{bit}\t{bit}\n")
        for name, short_name in names.items():
            out.write(f"{short_name}\t{name}\n")
    print(f"power_estimate: netlist of {len(netlist.instances)} cells ({srams} SRAMs), "
          f"{len(names) + len(ports)} net bits", flush=True)


# Read the nets of one scope from a SAIF file as Verilator writes it
def saif_nets(path, scope):
    wanted = scope.split(".")
    header = re.compile(r"\s*\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DESIGN|DATE)\b")
    setting = re.compile(r"\s*\((TIMESCALE|DURATION)\s+([^)]*)\)\s*$")
    instance = re.compile(r"\s*\(INSTANCE\s+(\S+)\s*$")
    record = re.compile(r"\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TZ \d+\)\s+\(TX (\d+)\)"
                        r"\s+\(TB \d+\)\s+\(TC (\d+)\)\)\s*$")
    stack, nets, settings = [], {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("//"):
                continue
            if match := instance.match(line):
                stack.append(match.group(1))
            elif re.match(r"\s*\(NET\s*$", line):
                stack.append("(NET)")
            elif re.match(r"\s*\)\s*$", line):
                if stack:
                    stack.pop()
            elif match := record.match(line):
                if stack[:-1] == wanted and stack[-1] == "(NET)":
                    name, low, high, unknown, toggles = match.groups()
                    nets[plain(name)] = (int(toggles), int(high), int(unknown))
            elif match := setting.match(line):
                settings[match.group(1)] = match.group(2).strip()
            elif not header.match(line):
                fail(f"{path} line {number} not understood: {line.strip()[:80]}")
    return nets, settings


# Turn the SAIF into one density and duty for each netlist net
def command_activity(arguments):
    nets, settings = saif_nets(arguments.saif, arguments.scope)
    units = {"1ps": 1e-3, "1 ps": 1e-3, "1ns": 1.0, "1 ns": 1.0, "1fs": 1e-6, "1 fs": 1e-6}
    if settings.get("TIMESCALE") not in units:
        fail(f"{arguments.saif} has the timescale {settings.get('TIMESCALE')}, not one of {sorted(units)}")
    if not settings.get("DURATION", "0").isdigit() or int(settings["DURATION"]) == 0:
        fail(f"{arguments.saif} has no duration")
    if not nets:
        fail(f"{arguments.saif} has no nets in scope {arguments.scope}")
    duration = int(settings["DURATION"])
    nanoseconds = duration * units[settings["TIMESCALE"]]
    missing, rows, toggles = [], [], 0
    for line in open(arguments.nets):
        short_name, name = line.rstrip("\n").split("\t")
        if short_name not in nets:
            missing.append(name)
            continue
        count, high, unknown = nets[short_name]
        if unknown:
            fail(f"{name} is unknown for {unknown} time units in {arguments.saif}")
        toggles += count
        rows.append(f"{name}\t{count}\t{count / nanoseconds:.9g}\t{high / duration:.6f}\n")
    if missing:
        fail(f"no activity for {len(missing)} of {len(missing) + len(rows)} nets in {arguments.saif}, "
             f"such as {', '.join(missing[:4])}")
    with open(arguments.output, "w") as out:
        out.write(f"# duration_ns {nanoseconds:.3f}\n")
        out.writelines(rows)
    print(f"power_estimate: activity of {len(rows)} nets over {nanoseconds / 1000:.3f} us, "
          f"{toggles / len(rows) / nanoseconds * 1000:.2f} toggles per net and us", flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("input")
    netlist.add_argument("output")
    netlist.add_argument("nets")
    activity = commands.add_parser("activity")
    activity.add_argument("saif")
    activity.add_argument("nets")
    activity.add_argument("output")
    activity.add_argument("--scope", default="demod_tb.dut")
    arguments = parser.parse_args()
    {"netlist": command_netlist, "activity": command_activity}[arguments.command](arguments)


if __name__ == "__main__":
    main()
